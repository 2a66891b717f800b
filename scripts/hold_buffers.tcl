# ======================================================================
# hold_buffers.tcl
# Hold-repair cells by path class and corner
# ======================================================================

# Run as: openroad -no_init -no_splash -exit -threads 4 scripts/hold_buffers.tcl
# with CHECK_ODB, and optionally CHECK_SPEF, CHECK_SDC, CHECK_OUT and
# CHECK_CORNERS, in the environment. Without CHECK_CORNER the script starts
# itself once per corner, one session at a time, and judges the results.

set root     [file normalize [file join [file dirname [info script]] ..]]
set odb      [expr {[info exists env(CHECK_ODB)]     ? $env(CHECK_ODB)     : ""}]
set spef     [expr {[info exists env(CHECK_SPEF)]    ? $env(CHECK_SPEF)    : ""}]
set sdc      [expr {[info exists env(CHECK_SDC)]     ? $env(CHECK_SDC)     : "$root/flow/rxb_flow.sdc"}]
set out      [expr {[info exists env(CHECK_OUT)]     ? $env(CHECK_OUT)     : "$root/build/checks/holdbuf"}]
set corners  [expr {[info exists env(CHECK_CORNERS)] ? $env(CHECK_CORNERS) : "SS TT FF"}]
set classes  {cross_domain macro scan io other}

set area_limit_pct 9.0

# ======================================================================
# One corner
# ======================================================================

# Follow the worst hold load from a pin until a register, macro or port
# is reached. Single-output cells are passed through, so a chain of
# repair cells ends at the endpoint it protects.
proc hold_endpoint {pin} {
  for {set step 0} {$step < 64} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return [list "" 0]
    }
    set net_name [get_full_name $net]
    if {[dict exists $::endpoint_cache $net_name]} {
      return [list [dict get $::endpoint_cache $net_name] $::single_input]
    }
    set best       ""
    set best_slack 1e30
    set port       0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slack [get_property $load slack_min]
      if {$slack ne "" && $slack < $best_slack} {
        set best_slack $slack
        set best       $load
        set port       0
      }
    }
    foreach load [get_ports -quiet -of_objects $net -filter "direction == output"] {
      set slack [get_property $load slack_min]
      if {$slack ne "" && $slack < $best_slack} {
        set best_slack $slack
        set best       $load
        set port       1
      }
    }
    if {$best eq "" || $port || [dict exists $::stop_cells [get_full_name [get_cells -of_objects $best]]]} {
      dict set ::endpoint_cache $net_name $best
      return [list $best $::single_input]
    }
    set inst    [get_cells -of_objects $best]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    if {[llength $outputs] != 1} {
      return [list "" 0]
    }
    if {[llength [get_pins -of_objects $inst -filter "direction == input"]] != 1} {
      set ::single_input 0
    }
    set pin $outputs
  }
  return [list "" 0]
}

proc is_port {name} {
  return [expr {[string first / $name] < 0}]
}

proc classify_corner {corner} {
  global odb spef sdc out root

  # Libraries of every flavour the flow may use, and the SRAM views
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty $lib_dir/asap7sc7p5t_$name
    }
  }
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $lib_dir/fakeram7_64x28.lib

  read_db $odb
  set ::env(RXB_ROOT) $root
  read_sdc $sdc

  # Parasitics
  if {$spef ne ""} {
    read_spef $spef
    set parasitics "spef [file tail $spef]"
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement, no SPEF"
  }
  set_propagated_clock [all_clocks]

  # Areas and repair cells
  set block     [ord::get_db_block]
  set dbu       [$block getDbUnitsPerMicron]
  set std_area  0.0
  set tree      0
  set repair    {}
  set ::stop_cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    # The database escapes brackets in names, the timer does not
    if {[$master isBlock]} {
      dict set ::stop_cells [string map {\\ ""} $name] macro
      continue
    }
    set cell [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set std_area [expr {$std_area + $area}]
    if {[string match clkbuf* $name]} {
      incr tree
    }
    if {[string match hold* $name] || [string match HB* $cell]} {
      lappend repair [list $name $cell $area]
    }
  }
  foreach register [all_registers -cells] {
    if {![dict exists $::stop_cells [get_full_name $register]]} {
      dict set ::stop_cells [get_full_name $register] register
    }
  }
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    dict set ::stop_cells [get_full_name $gate] register
  }

  set items   [open $out/$corner.items w]
  set details [open $out/$corner.buffers w]
  puts $items "info $corner parasitics $parasitics"
  puts $items "area $std_area [llength $repair] $tree"

  # Class of each repair cell: the worst hold path through it
  set ::endpoint_cache [dict create]
  set untimed 0
  foreach entry $repair {
    lassign $entry name cell area
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set ::single_input 1
    lassign [hold_endpoint $output] endpoint exclusive

    set path_end ""
    if {$endpoint ne ""} {
      # Every path into an endpoint behind a chain of single-input cells
      # passes the repair cell, so its worst path serves and is cheaper.
      if {$exclusive} {
        set path_end [find_timing_paths -path_delay min -to $endpoint -group_path_count 1]
      } else {
        set path_end [find_timing_paths -path_delay min -through $output -to $endpoint -group_path_count 1]
      }
    }
    if {$path_end eq ""} {
      set path_end [find_timing_paths -path_delay min -through $output -group_path_count 1]
    }
    if {$path_end eq ""} {
      incr untimed
      puts $items "cell $name other $area"
      puts $details [format "%-28s %-22s %8.4f %-12s %s" $name $cell $area other "no timed path"]
      continue
    }

    # The start path begins at the launching pin (register output or
    # input port), after the clock network. Its tag names the launch clock.
    set end_name   [get_full_name [$path_end pin]]
    set start_name [get_full_name [[[$path_end path] start_path] pin]]
    set launch ""
    regexp {[v^]m(?:in|ax) (\S+) [v^]} [[$path_end path] tag] -> launch
    set capture ""
    catch {set capture [get_name [$path_end target_clk]]}
    set slack [expr {[$path_end slack] * 1e12}]

    set end_instance [file dirname $end_name]
    if {$launch ne $capture && $launch in {clk_n clk_s} && $capture in {clk_n clk_s}} {
      set class cross_domain
    } elseif {[dict exists $::stop_cells $end_instance] && [dict get $::stop_cells $end_instance] eq "macro"} {
      set class macro
    } elseif {[file tail $end_name] eq "SI"} {
      set class scan
    } elseif {[is_port $start_name] || [is_port $end_name]} {
      set class io
    } else {
      set class other
    }
    puts $items "cell $name $class $area"
    puts $details [format "%-28s %-22s %8.4f %-12s %s -> %s (%s to %s) %.1f ps" \
                     $name $cell $area $class $start_name $end_name $launch $capture $slack]
  }
  puts $items "untimed $untimed"
  close $details
  close $items
}

if {[info exists env(CHECK_CORNER)]} {
  classify_corner $env(CHECK_CORNER)
  exit 0
}

# ======================================================================
# Driver: one session per corner
# ======================================================================

set failures 0
proc item {corner figure value limit result} {
  puts [format "%-3s %-26s %14s %8s  %s" $corner $figure $value $limit $result]
  if {$result ni {PASS info}} {
    incr ::failures
  }
}

file mkdir $out
puts [format "%-3s %-26s %14s %8s  %s" cor figure value limit result]

if {$odb eq "" || ![file isfile $odb]} {
  item - database "missing" - FAIL
  puts "CHECK holdbuf FAIL: no database at '$odb'"
  exit 1
}
if {$spef ne "" && ![file isfile $spef]} {
  item - spef "missing" - FAIL
  puts "CHECK holdbuf FAIL: no SPEF at '$spef'"
  exit 1
}

set totals {}
foreach corner $corners {
  file delete -force $out/$corner.items
  set env(CHECK_CORNER) $corner
  set status [catch {exec openroad -no_init -no_splash -exit -threads 4 [info script] > $out/$corner.log 2>@1}]
  unset env(CHECK_CORNER)
  if {$status || ![file isfile $out/$corner.items]} {
    item $corner session "crashed" - FAIL
    continue
  }

  set count [dict create]
  set area  [dict create]
  foreach class $classes {
    dict set count $class 0
    dict set area  $class 0.0
  }
  set untimed ""
  set corner_area 0.0
  set file [open $out/$corner.items]
  while {[gets $file line] >= 0} {
    switch -- [lindex $line 0] {
      info    { puts "note $corner [lrange $line 2 end]" }
      area    { set totals [lrange $line 1 end] }
      untimed { set untimed [lindex $line 1] }
      cell {
        lassign $line - name class cell_area
        dict incr count $class
        dict set area $class [expr {[dict get $area $class] + $cell_area}]
        set corner_area [expr {$corner_area + $cell_area}]
      }
    }
  }
  close $file

  if {$untimed eq ""} {
    item $corner classes "incomplete" - FAIL
    continue
  }
  set repair_area $corner_area
  foreach class $classes {
    item $corner "${class}_count_area_um2" [format "%d %.2f" [dict get $count $class] [dict get $area $class]] - info
  }
  if {$untimed} {
    puts "note $corner $untimed repair cells have no timed path and are counted as other"
  }
}

# Total against the standard-cell area, the same at every corner
if {![llength $totals] || ![info exists repair_area]} {
  item - total_pct "missing" $area_limit_pct FAIL
} else {
  lassign $totals std_area repair_count tree
  item - std_cell_area_um2 [format %.1f $std_area] - info
  item - repair_cells_area_um2 [format "%d %.2f" $repair_count $repair_area] - info
  if {$std_area <= 0} {
    item - total_pct "no cells" $area_limit_pct FAIL
  } else {
    set share [expr {100.0 * $repair_area / $std_area}]
    item - total_pct [format %.2f $share] $area_limit_pct [expr {$share <= $area_limit_pct ? "PASS" : "FAIL"}]
  }

  # A database that hold repair has not reached passes nothing
  item - clock_tree_buffers $tree ">0" [expr {$tree > 0 ? "PASS" : "FAIL"}]
}

if {$failures} {
  puts "CHECK holdbuf FAIL: $failures items missed"
  exit 1
}
puts "CHECK holdbuf PASS"
exit 0
