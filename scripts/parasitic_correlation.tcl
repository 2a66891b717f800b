# ======================================================================
# parasitic_correlation.tcl
# Wire delay by net class on one kind of parasitics, at SS
# ======================================================================

source [file join [file dirname [file normalize [info script]]] read_corner_libs.tcl]

# Run as: openroad -no_init -no_splash -exit scripts/parasitic_correlation.tcl
# with CHECK_ODB, CHECK_OUT (the table) and either CHECK_SPEF (extracted
# parasitics) or none (the database's global route). The same nets are
# sampled on both, by name order, and parasitic_correlation.py sets the
# tables side by side. A net's figure is the latest arrival difference
# at SS from its driver pin to one of its loads: the wire's delay.

set root [file normalize [file join [file dirname [info script]] ..]]
foreach name {CHECK_ODB CHECK_OUT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "CHECK correlation FAIL: $name not given"
    exit 1
  }
}
set spef [expr {[info exists env(CHECK_SPEF)] ? $env(CHECK_SPEF) : ""}]
if {![file exists $env(CHECK_ODB)] || ($spef ne "" && ![file exists $spef])} {
  puts "CHECK correlation FAIL: missing database or SPEF"
  exit 1
}

rxb_read_corner_libs SS
read_db $env(CHECK_ODB)
set ::env(RXB_ROOT) $root
set ::clock_tree_built 1
read_sdc $root/constraints/rxb_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
  set kind extracted
} else {
  if {[catch {estimate_parasitics -global_routing} message]} {
    puts "CHECK correlation FAIL: no global route in the database ($message)"
    exit 1
  }
  set kind global_route
}
set_propagated_clock [all_clocks]
sta::worst_slack -max

# ======================================================================
# Net classes
# ======================================================================

# clock: clock nets; macro_input: nets into an SRAM; crossbar: nets of
# the crossbar; long: other nets over 100 um of bounding box; other.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set classes [dict create]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {[$net isSpecial] || [llength [$net getITerms]] < 2} continue
  set box  [$net getTermBBox]
  set span [expr {double([$box dx] + [$box dy]) / $dbu}]
  set class other
  if {[$net getSigType] eq "CLOCK"} {
    set class clock
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { set class macro_input; break }
    }
    if {$class eq "other" && [string match *u_crossbar* [$net getName]]} { set class crossbar }
    if {$class eq "other" && $span > 100} { set class long }
  }
  dict lappend classes $class $net
}

set out [open $env(CHECK_OUT) w]
set rows 0
dict for {class nets} $classes {
  set step [expr {max(1, [llength $nets] / 400)}]
  for {set index 0} {$index < [llength $nets]} {incr index $step} {
    set net [lindex $nets $index]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} continue
      if {[$iterm isOutputSignal]} { set driver $pin } elseif {[$iterm isInputSignal]} { lappend loads $pin }
    }
    if {$driver eq "" || ![llength $loads]} continue
    set start [get_property $driver arrival_max_rise]
    if {$start eq "" || abs($start) > 1e6} continue
    set latest ""
    foreach load $loads {
      set arrival [get_property $load arrival_max_rise]
      if {$arrival eq "" || abs($arrival) > 1e6} continue
      set delay [expr {$arrival - $start}]
      if {$latest eq "" || $delay > $latest} { set latest $delay }
    }
    if {$latest eq ""} continue
    puts $out [format "%s\t%s\t%.1f\t%.2f" $class [$net getName] $span $latest]
    incr rows
  }
}
close $out
if {$rows == 0} {
  puts "CHECK correlation FAIL: no net sampled"
  exit 1
}
puts "correlation: $rows nets on $kind parasitics written to $env(CHECK_OUT)"
