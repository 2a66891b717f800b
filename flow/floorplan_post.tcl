# ----------------------------------------------------------------------
# floorplan_post.tcl
# Steps after floorplan initialisation
# ----------------------------------------------------------------------

# Scan flop replacement
set scan_replace $::env(RXB_FLOW)/scan_replace.tcl
if {[file exists $scan_replace]} {
  source $scan_replace
} else {
  utl::warn FLW 10 "no $scan_replace: the netlist keeps its plain flops"
}
