# ----------------------------------------------------------------------
# cts_report.tcl
# Clock tree, slack and hold buffers of a saved stage
# ----------------------------------------------------------------------

source $::env(RXB_FLOW)/cts_repair.tcl

# Run alone on a saved stage, or sourced by the final report once the
# extracted parasitics are read.
set stage $::env(RXB_STAGE)
if {$stage ne "final"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  set database [dict get {cts 4_cts grt 5_1_grt} $stage]
  load_design $database.odb $database.sdc
  if {$stage eq "cts"} {
    set_wire_rc -clock -layer $::env(RXB_CLOCK_LAYER)
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
}
set_propagated_clock [all_clocks]
set out $::env(RXB_REPORT_OUT)
file mkdir $out

set ::rxb_summary [open $out/summary.rpt w]
proc summary_line {name value} {
  puts $::rxb_summary [format "%-34s %s" $name $value]
}

# ======================================================================
# Clock latency by tree
# ======================================================================

# Latency of each register clock pin at the slow corner, the latest
# arrival over the loaded corners
proc pin_latency {pin} {
  set latency [get_property $pin arrival_max_rise]
  if {$latency eq "" || abs($latency) > 1e6} { return {} }
  return $latency
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} { return [lindex $sorted [expr {$count / 2}]] }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

sta::worst_slack -max
set medians [dict create]
set latency_file [open $out/clock_latency.rpt w]
puts $latency_file [format "%-8s %7s %9s %9s %9s %9s" clock sinks min_ps median_ps max_ps skew_ps]
foreach clock {clk_n clk_s clk_apb} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set latency [pin_latency $pin]
    if {$latency eq ""} continue
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend macros [list [get_full_name $pin] $latency]
    } else {
      lappend registers $latency
    }
  }
  if {[llength $registers] == 0} {
    utl::warn FLW 40 "cts_report: no clock arrival at the registers of $clock"
    dict set medians $clock 0.0
    continue
  }
  set low  [tcl::mathfunc::min {*}$registers]
  set high [tcl::mathfunc::max {*}$registers]
  set middle [median $registers]
  puts $latency_file [format "%-8s %7d %9.1f %9.1f %9.1f %9.1f" $clock [llength $registers] $low $middle $high [expr {$high - $low}]]
  summary_line "${clock}_insertion_ps" [format %.1f $high]
  summary_line "${clock}_median_ps" [format %.1f $middle]
  summary_line "${clock}_skew_ps" [format %.1f [expr {$high - $low}]]
  dict set medians $clock $middle
  foreach macro $macros {
    puts $latency_file [format "  macro %-60s %9.1f" {*}$macro]
  }
}
summary_line "median_difference_ps" [format %.1f [expr {abs([dict get $medians clk_n] - [dict get $medians clk_s])}]]
close $latency_file

report_clock_skew -setup -scenes WC -digits 1 > $out/clock_skew_ss.rpt
report_clock_latency -scenes WC -include_internal_latency -digits 1 > $out/clock_latency_ss.rpt

# ======================================================================
# Slack by corner
# ======================================================================

foreach {scene side} {WC max WC min TC min BC min} {
  set kind [expr {$side eq "max" ? "setup" : "hold"}]
  summary_line "${kind}_${scene}_worst_ps" [format %.1f [sta::worst_slack -$side -scene $scene]]
  summary_line "${kind}_${scene}_total_ps" [format %.1f [sta::total_negative_slack -$side -scene $scene]]
  report_checks -path_delay $side -scenes $scene -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $out/${kind}_${scene}.rpt
}

# ======================================================================
# Hold buffers by class
# ======================================================================

# A hold chain is classed by where it ends and what drives it: into a
# macro, from or to a port, into a scan input, from a register of the
# other core clock, or otherwise within one clock. A path search for each
# of some thousands of chains took over 20 minutes, so the class is read
# from the netlist.
proc is_hold_buffer {inst} {
  return [expr {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}]
}

proc clock_of_register {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {CLK clk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} { return "" }
    return [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
  }
  return ""
}

proc hold_class {head} {
  set net [rxb_input_net $head]
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} { return io }
  set driver [expr {$net eq "NULL" ? "NULL" : [rxb_net_driver $net]}]

  # Follow the chain to its loads
  set loads {}
  set pending [list $head]
  while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      if {[llength [[$output getNet] getBTerms]] > 0} { return io }
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        if {[is_hold_buffer [$load getInst]]} {
          lappend pending [$load getInst]
        } else {
          lappend loads $load
        }
      }
    }
  }
  foreach load $loads {
    if {[[[$load getInst] getMaster] isBlock]} { return macro }
  }
  foreach load $loads {
    if {[[$load getMTerm] getName] eq "SI"} { return scan }
  }
  if {$driver ne "NULL" && [llength $loads] > 0} {
    set launch  [clock_of_register $driver]
    set capture [clock_of_register [[lindex $loads 0] getInst]]
    if {$launch ne "" && $capture ne "" && $launch ne $capture} { return crossing }
  }
  return other
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set classes [dict create macro 0 io 0 scan 0 crossing 0 other 0]
set hold_count 0
set hold_area 0.0
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  if {![is_hold_buffer $inst]} continue
  incr hold_count
  set hold_area [expr {$hold_area + $area}]

  set input [rxb_input_net $inst]
  if {$input ne "NULL"} {
    set driver [rxb_net_driver $input]
    if {$driver ne "NULL" && [is_hold_buffer $driver]} continue
  }
  set class [hold_class $inst]
  dict incr classes $class
}

summary_line "cells" $cells
summary_line "cell_area_um2" [format %.1f $cell_area]
summary_line "slvt_share_pct" [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]
summary_line "hold_buffers" $hold_count
summary_line "hold_buffer_area_um2" [format %.1f $hold_area]
summary_line "hold_buffer_share_pct" [format %.2f [expr {100.0 * $hold_area / max($cell_area, 1.0)}]]
dict for {class count} $classes {
  summary_line "hold_chains_$class" $count
}
close $::rxb_summary
puts [exec cat $out/summary.rpt]
puts [exec cat $out/clock_latency.rpt]
