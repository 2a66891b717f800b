# ----------------------------------------------------------------------
# place_repair.tcl
# Setup repair of the placed design, clocks still ideal
# ----------------------------------------------------------------------

# The stock placement repairs slew and capacitance only. One netlist
# placed three times read -19.5, -37.2 and -83.8 ps at SS (runs
# placement_5 and backend_3), the spread coming from weak drivers left on
# long placed wires of the refill-choice cone. Setup repair here sizes
# and buffers those, with ideal clocks; hold waits for the tree. The
# report before this repair stays in the placement report folder
# (place_before), so that both figures are kept.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(RXB_FLOW)/cts_repair.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

estimate_parasitics -placement
rxb_report_slack "place_repair: before"

repair_timing -setup -max_iterations $::env(RXB_PLACE_SETUP_ITERATIONS) \
  -repair_tns $::env(RXB_PLACE_TNS_PERCENT) -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement
rxb_report_slack "place_repair: after"

orfs_write_db $::env(RESULTS_DIR)/3_place.odb
