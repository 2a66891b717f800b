# ----------------------------------------------------------------------
# place_report.tcl
# Placed cell count, utilisation and setup at SS
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set out $::env(RXB_REPORT_OUT)
file mkdir $out
write_def $out/rxb_placed.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# ======================================================================
# Cells and utilisation
# ======================================================================

# Placed cells leave out taps, fill and decap, as sign-off counts them;
# utilisation takes cells, taps and macros over the core.
set cells      0
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set flops      0
set buffers    0
foreach vt {L R SL} { set by_vt($vt) 0 }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![string match FILLER* $name] && ![string match DECAP* $name]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(DFF|SDF)} $name]} { incr flops }
    if {[regexp {^(BUF|HB)} $name]}  { incr buffers }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { incr by_vt($vt) }
  }
}
set utilisation [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set report [open $out/placement.rpt w]
puts $report [format "%-24s %10d"       "placed cells"         $cells]
puts $report [format "%-24s %10d"       "flops"                $flops]
puts $report [format "%-24s %10d"       "buffers"              $buffers]
puts $report [format "%-24s %10.1f %%"  "SLVT share"           [expr {100.0 * $by_vt(SL) / max($cells, 1)}]]
puts $report [format "%-24s %10.1f %%"  "LVT share"            [expr {100.0 * $by_vt(L) / max($cells, 1)}]]
puts $report [format "%-24s %10.1f %%"  "RVT share"            [expr {100.0 * $by_vt(R) / max($cells, 1)}]]
puts $report [format "%-24s %10.1f um2" "cell area"            $cell_area]
puts $report [format "%-24s %10.1f um2" "tap area"             $tap_area]
puts $report [format "%-24s %10.1f um2" "macro area"           $macro_area]
puts $report [format "%-24s %10.1f um2" "core area"            $core_area]
puts $report [format "%-24s %10.1f %%"  "utilisation"          $utilisation]
close $report

# ======================================================================
# Setup at SS
# ======================================================================

estimate_parasitics -placement

set timing $out/timing_ss.rpt
report_tns -max -digits 1 > $timing
report_wns -max -digits 1 >> $timing
report_worst_slack -max -digits 1 >> $timing
report_checks -corner WC -path_delay max -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 >> $timing

set summary $out/timing_ss_summary.rpt
set worst {}
foreach path [find_timing_paths -corner WC -path_delay max -group_path_count 5] {
  lappend worst [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set file [open $summary w]
foreach path [lrange [lsort -real -index 0 $worst] 0 4] {
  puts $file [format "%8.1f  %-60s -> %s" {*}$path]
}
close $file

puts [exec cat $out/placement.rpt]
puts [exec cat $summary]
