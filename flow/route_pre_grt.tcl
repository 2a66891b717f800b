# ----------------------------------------------------------------------
# route_pre_grt.tcl
# Layer capacities, shift-mode balance, scan_mode repeaters and repair
# before global routing
# ----------------------------------------------------------------------

source $::env(RXB_FLOW)/cts_repair.tcl

# ======================================================================
# Layer capacities
# ======================================================================

# Set here rather than in FASTROUTE_TCL, which the placer reads too and
# would then inflate its cells by the same margins.
foreach {layer adjustment} $::env(RXB_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ======================================================================
# Clock layers
# ======================================================================

# Clock nets stay above M4. The trunk nets keep the default rule. With
# double spacing (and double width in trial t6), the global routes of t6
# and backend_6 sent a spine round the cells where M6, the only east-west
# layer over the banks, could not hold the rule, 25 to 48 ps late at the
# far cells.
set_routing_layers -clock $::env(RXB_CLOCK_ROUTING_LAYERS)

# ======================================================================
# Shift-mode balance and scan_mode repeaters
# ======================================================================

# ----------------------------------------------------------------------
# scan_mode repeaters: the clock stage buffers scan_mode through one root
# buffer by the port, on the die's west edge, and five leaf buffers
# (cts_repair.tcl). The root's net ran to leaves up to 273 um east of it,
# and sign-off read 348 to 834 ps of slew at the leaves' inputs against
# 320 ps at every corner (run backend_7). Repeaters at every span microns
# east of the root each take the loads at and beyond their place, from
# the farthest back, so that no net of the root's chain spans more than
# span microns along x. A net's slew grows with the square of its length:
# 60 um of the 273 gives about a twentieth.
# ----------------------------------------------------------------------
proc rxb_scan_mode_repeaters {span} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set port  [[$block findBTerm scan_mode] getNet]
  set root  NULL
  foreach iterm [$port getITerms] {
    if {[$iterm isInputSignal]} { set root [$iterm getInst] }
  }
  if {$root eq "NULL" || ![string match rxb_scan_mode_root* [$root getName]]} {
    utl::error FLW 903 "scan_mode: the port drives no root buffer"
  }
  set net [[$root findITerm Y] getNet]
  lassign [[$root findITerm Y] getAvgXY] ok x0 y0
  set far $x0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    set far [expr {max($far, $x)}]
  }
  set step  [expr {round($span * $dbu)}]
  set count [expr {($far - $x0) / $step}]
  for {set k $count} {$k >= 1} {incr k -1} {
    set edge [expr {$x0 + $k * $step}]
    set pins {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      if {$x < $edge} continue
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lappend ys $y
    }
    if {![llength $pins]} continue
    set y [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $dbu}]
    insert_buffer -net [get_nets [$net getName]] -load_pins $pins \
      -buffer_cell BUFx4f_ASAP7_75t_R -location [list [expr {double($edge) / $dbu}] $y] \
      -buffer_name rxb_scan_mode_repeater_$k -net_name rxb_scan_mode_repeater_$k
  }
  utl::report "scan_mode: $count repeaters on the root's net, at most $span um apart"
}

# insert_buffer needs parasitics that match the netlist. The delay row
# ahead of the clk_apb mux's scan input is cts_repair.tcl's.
estimate_parasitics -placement
if {$::env(RXB_SHIFT_BALANCE) > 0} {
  rxb_shift_balance $::env(RXB_SHIFT_BALANCE)
}
rxb_scan_mode_repeaters $::env(RXB_SCAN_MODE_SPAN)
detailed_placement

# ======================================================================
# Repair
# ======================================================================

# Sign-off read 358 slew misses at SS on routed nets of weak drivers (run
# backend_2): global-route repair keeps a margin of 10% on slew and
# capacitance. Set here, since the placement stage reads the same
# variables.
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN)  10

# The stock step repairs setup and hold in one call, with the HB delay
# cells still barred. Its helper takes the same setup-then-hold sequence
# as the clock tree stage instead.
if {[info procs ::rxb_stock_repair_timing] eq ""} {
  rename ::repair_timing_helper ::rxb_stock_repair_timing
  proc ::repair_timing_helper {args} {
    rxb_repair_setup_hold rxb_stock_repair_timing
  }
}
