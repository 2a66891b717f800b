# ----------------------------------------------------------------------
# route_pre_grt.tcl
# Layer capacities, shift-mode balance and repair before global routing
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
# Clock layers and trunk rule
# ======================================================================

# Clock nets stay above M4. The core spines (clock_trunk.tcl) and the
# root nets keep double spacing on M5 to M7 at the minimum width. Twice
# the minimum width is not among the widths that these layers allow (the
# next is five times), and the first detailed passes of trial l1 left 349
# "rect only" markers on M5 along such wires.
set_routing_layers -clock $::env(RXB_CLOCK_ROUTING_LAYERS)

set tech     [ord::get_db_tech]
set widths   {}
set spacings {}
foreach name {M5 M6 M7} {
  set layer [$tech findLayer $name]
  lappend widths   $name [expr {double([$layer getWidth]) / [$tech getDbUnitsPerMicron]}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / [$tech getDbUnitsPerMicron]}]
}
create_ndr -name rxb_trunk -width $widths -spacing $spacings

set trunks 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(clk_[ns]_spine|u_clock_mux_.*_buffer$)} [$inst getName]]} continue
  assign_ndr -ndr rxb_trunk -net [[[$inst findITerm Y] getNet] getName]
  incr trunks
}
utl::report "route_pre_grt: $trunks trunk nets at double spacing"

# ======================================================================
# Shift-mode balance
# ======================================================================

# Delay ahead of the clk_apb mux's scan input (cts_repair.tcl); the count
# follows the built tree's shift-mode arrivals.
# insert_buffer needs parasitics that match the netlist.
if {$::env(RXB_SHIFT_BALANCE) > 0} {
  estimate_parasitics -placement
  rxb_shift_balance $::env(RXB_SHIFT_BALANCE)
  detailed_placement
}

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
