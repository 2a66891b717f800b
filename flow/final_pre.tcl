# ----------------------------------------------------------------------
# final_pre.tcl
# Mesh resistance ahead of the final report
# ----------------------------------------------------------------------

# The platform leaves M8 and M9 without resistance, and the drop analysis
# of the final report then stops (PSM-0021). The values are those of the
# extraction rules.
foreach {layer resistance} $::env(RXB_MESH_RC) {
  set_layer_rc -layer $layer -resistance $resistance
}
