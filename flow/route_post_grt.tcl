# ----------------------------------------------------------------------
# route_post_grt.tcl
# Slack at global route, for the detailed-route gate
# ----------------------------------------------------------------------

source $::env(RXB_FLOW)/cts_repair.tcl

rxb_report_slack "route_post_grt"

# The make target reads this file before it starts the detailed router.
file mkdir $::env(RXB_REPORT_OUT)
set gate [open $::env(RXB_REPORT_OUT)/gate.rpt w]
foreach {scene side} {WC max WC min TC min BC min} {
  set kind [expr {$side eq "max" ? "setup" : "hold"}]
  puts $gate [format "%-24s %10.1f" ${kind}_${scene}_worst_ps [sta::worst_slack -$side -scene $scene]]
  puts $gate [format "%-24s %10.1f" ${kind}_${scene}_total_ps [sta::total_negative_slack -$side -scene $scene]]
}
close $gate
