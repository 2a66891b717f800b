# ----------------------------------------------------------------------
# final_post.tcl
# Extracted timing at every corner of the final database
# ----------------------------------------------------------------------

# The stock report reads the SPEF once, which leaves hold at FF a few ps
# off. Each corner reads it again on its own. The kit has one set of
# extraction rules, so every corner takes the same file.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set ::env(RXB_STAGE) final
source $::env(RXB_FLOW)/cts_report.tcl

report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(RXB_REPORT_OUT)/electrical.rpt
