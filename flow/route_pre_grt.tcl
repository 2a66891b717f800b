# ----------------------------------------------------------------------
# route_pre_grt.tcl
# Layer capacities and repair before global routing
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
# Repair
# ======================================================================

# The stock step repairs setup and hold in one call, with the HB delay
# cells still barred. Its helper takes the same setup-then-hold sequence
# as the clock tree stage instead.
if {[info procs ::rxb_stock_repair_timing] eq ""} {
  rename ::repair_timing_helper ::rxb_stock_repair_timing
  proc ::repair_timing_helper {args} {
    rxb_repair_setup_hold rxb_stock_repair_timing
  }
}
