# ----------------------------------------------------------------------
# detail_route.tcl
# Detailed route, one pass at a time, without the stock second and third
# full passes
# ----------------------------------------------------------------------

utl::set_metrics_stage "detailedroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
if {![grt::have_routes]} {
  error "detail_route: the database has no global route"
}
set_propagated_clock [all_clocks]

# ======================================================================
# Pass schedule
# ======================================================================

# The router's stock schedule opens with three passes that rip up and
# route again every net of every window (RipUpMode ALL), then passes that
# reroute only the nets of the windows' markers (DRC). On this block the
# second and third full passes are most of the run: backend_6's three
# passes took 47, 81 and 62 minutes on 12 threads for 37,810, 7,096 and
# 5,739 markers, and backend_2's first DRC pass took 5,712 markers to 410
# in 24 minutes. This schedule keeps the stock first pass and then
# follows the stock table from its first DRC pass on, so that the
# windows with markers are the only ones routed again after pass 0.
#
# Each entry: window size in gcells, offset, maze iterations, DRC cost,
# marker cost, fixed-shape cost, marker decay, rip-up mode (0 DRC, 1 ALL,
# 2 NEARDRC) and whether to follow the guides, as in the router's own
# table; the stock table's entries 3 to 32 follow entry 0 here. The
# costs are the router's defaults, route shape cost 8 and marker cost 32.
set s 8
set m 32

# DRC passes at the given offsets, with one set of costs
proc rxb_drc_passes {offsets drc marker fixed} {
  lmap offset $offsets { list 7 $offset 8 $drc $marker $fixed 0.95 0 0 }
}

set schedule [concat \
  [list [list 7  0 3 $s 0 $s 0.95 1 1]] \
  [rxb_drc_passes {0 -1 -2 -3 -4 -5 -6} $s $m [expr {2 * $s}]] \
  [rxb_drc_passes {0 -1 -2 -3 -4} [expr {2 * $s}] $m [expr {3 * $s}]] \
  [rxb_drc_passes {-5 -6} [expr {2 * $s}] $m [expr {4 * $s}]] \
  [list [list 7 -3 8 $s $m [expr {4 * $s}] 0.95 1 0]] \
  [rxb_drc_passes {0 -1} [expr {4 * $s}] $m [expr {4 * $s}]] \
  [rxb_drc_passes {-2 -3 -4} [expr {4 * $s}] $m [expr {10 * $s}]] \
  [list [list 7 -5 8 $s $m [expr {10 * $s}] 0.95 2 0]] \
  [rxb_drc_passes {-6} [expr {4 * $s}] $m [expr {10 * $s}]] \
  [list [list 5 -2 8 $s $m [expr {10 * $s}] 0.95 1 0]] \
  [rxb_drc_passes {0 -1 -2 -3} [expr {8 * $s}] [expr {2 * $m}] [expr {10 * $s}]] \
  [list [list 7 -4 8 $s $m [expr {50 * $s}] 0.95 2 0]] \
  [rxb_drc_passes {-5 -6} [expr {8 * $s}] [expr {2 * $m}] [expr {50 * $s}]]]

# A route that still has markers after the last pass fails the stage.
set end_pass [expr {[info exists ::env(RXB_DRT_END_PASS)] ? $::env(RXB_DRT_END_PASS) : [llength $schedule] - 1}]

# ======================================================================
# Route
# ======================================================================

# Pin access, track assignment and the router's set-up; no pass yet
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 -single_step_dr

set start [clock seconds]
set pass 0
foreach step $schedule {
  if {$pass > $end_pass} break
  set t0 [clock seconds]
  drt::step_dr {*}$step
  set markers [drt::detailed_route_num_drvs]
  utl::report [format "detail_route: pass %d (%s) left %d markers in %d s, %d s in all" \
    $pass [join $step " "] $markers [expr {[clock seconds] - $t0}] [expr {[clock seconds] - $start}]]
  incr pass
  if {$markers == 0} break
}
drt::step_end

set markers [drt::detailed_route_num_drvs]
utl::report "detail_route: $markers markers after $pass passes"
if {$markers != 0} {
  error "detail_route: $markers markers left after $pass passes"
}

# The kit has no antenna rules; the report is kept as the stock step
# writes it.
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

if {![design_is_routed]} {
  error "detail_route: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
