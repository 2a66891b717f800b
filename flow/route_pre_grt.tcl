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
# Clock layers
# ======================================================================

# Clock nets stay above M4. The trunk nets keep the default rule. With
# double spacing (and double width in trial t6), the global routes of t6
# and backend_6 sent a spine round the cells where M6, the only east-west
# layer over the banks, could not hold the rule, 25 to 48 ps late at the
# far cells.
set_routing_layers -clock $::env(RXB_CLOCK_ROUTING_LAYERS)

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
