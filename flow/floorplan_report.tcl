# ----------------------------------------------------------------------
# floorplan_report.tcl
# Floorplan DEF and utilisation
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc

set out $::env(RXB_REPORT_OUT)
file mkdir $out
write_def $out/rxb_floorplan.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set report [open $out/floorplan.rpt w]
puts $report [format "%-22s %10.3f x %.3f um" "die"  [expr {double([[$block getDieArea] dx]) / $dbu}] [expr {double([[$block getDieArea] dy]) / $dbu}]]
puts $report [format "%-22s %10.3f x %.3f um" "core" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report [format "%-22s %10.1f um2" "cell area, taps in" $cell_area]
puts $report [format "%-22s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-22s %10.1f %%" "utilisation" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report
puts [exec cat $out/floorplan.rpt]
