# ----------------------------------------------------------------------
# clock_balance.tcl
# Delay balance of the core clock taps after the tree
# ----------------------------------------------------------------------

# The trunk (clock_trunk.tcl) reaches near cells early and far cells
# late, and the builder balances each leaf net on its own. Delay buffers
# ahead of each tap and gate group, and then ahead of each cell buffer,
# bring every branch's median register latency up to the latest one of
# either core clock, so that the two trees' medians also agree.

proc rxb_median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# Median latency at the slow corner of the registers below each branch
# buffer (clk_n_tap_*, clk_s_gate_*) and below each cell buffer
proc rxb_balance_medians {} {
  set block [ord::get_db_block]
  set branch_of [dict create]
  set latencies [dict create]
  foreach clock {clk_n clk_s} {
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set latency [get_property $pin arrival_max_rise]
      if {$latency eq "" || abs($latency) > 1e6} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      set start [$net getName]
      if {![dict exists $branch_of $start]} {
        set branch ""
        for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
          set driver [rxb_net_driver $net]
          if {$driver eq "NULL"} break
          if {[regexp {^clk_[ns]_(tap|gate)_} [$driver getName]]} {
            set branch [$driver getName]
            break
          }
          if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
          } else {
            set net [rxb_input_net $driver]
          }
        }
        dict set branch_of $start $branch
      }
      set branch [dict get $branch_of $start]
      if {$branch ne ""} { dict lappend latencies $branch $latency }
    }
  }
  set medians [dict create]
  dict for {branch values} $latencies {
    dict set medians $branch [rxb_median $values]
  }
  set ::rxb_balance_latencies $latencies
  return $medians
}

# The cell buffer that feeds a branch buffer, through any delay already
# inserted
proc rxb_balance_cell {branch} {
  set net [rxb_input_net [[ord::get_db_block] findInst $branch]]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [rxb_net_driver $net]
    if {$driver eq "NULL" || [regexp {^clk_[ns]_cell_} [$driver getName]]} { return $driver }
    set net [rxb_input_net $driver]
  }
  return NULL
}

# A chain of count delay buffers ahead of the instance's input pin
proc rxb_balance_pad {inst_name count} {
  global rxb_pad_index
  set inst [[ord::get_db_block] findInst $inst_name]
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -load_pins [get_pins $inst_name/A] -buffer_cell $::env(RXB_BALANCE_BUF) \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name rxb_clock_pad_$rxb_pad_index -net_name rxb_clock_pad_$rxb_pad_index
    incr rxb_pad_index
  }
}

# The tree builder starts the tree of every listed net with a root buffer
# beside the net's driver: below a tap it drove two branch buffers, and
# below a clock gate the four leaf buffers of a group of about 28
# registers (clock trials 3). Each such root buffer whose input net has
# no other load is taken out, and the tap or gate drives the root's
# loads itself, one stage fewer on every branch.
proc rxb_remove_root_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_0_* [$inst getName]]} continue
    set input [rxb_input_net $inst]
    if {$input eq "NULL" || [llength [$input getITerms]] != 2 || [llength [$input getBTerms]] > 0} continue
    set driver [rxb_net_driver $input]
    if {$driver eq "NULL"} continue
    if {![regexp {^clk_[ns]_(tap|gate)_} [$driver getName]] && ![string match ICG* [[$driver getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set pin NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} { set pin $iterm }
    }
    $pin disconnect
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $input
    $pin connect $output
    incr removed
  }
  utl::report "clock_balance: $removed tree root buffers below taps and gates removed"
}

proc rxb_clock_balance {} {
  global rxb_pad_index
  set rxb_pad_index 0
  set unit $::env(RXB_BALANCE_STEP)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Branches within each cell, then cells against the latest cell
  foreach pass {branch cell} {
    set medians [rxb_balance_medians]
    # The latest branches set the target of the pass, and with it the
    # insertion delay of every register
    set order [lsort -real -decreasing -stride 2 -index 1 $medians]
    foreach {branch median} [lrange $order 0 15] {
      utl::report [format "clock_balance: %s pass, late branch %s median %.1f ps, %d registers" $pass $branch $median \
        [llength [dict get $::rxb_balance_latencies $branch]]]
    }
    set cells [dict create]
    dict for {branch median} $medians {
      set cell [rxb_balance_cell $branch]
      if {$cell eq "NULL"} continue
      dict lappend cells [$cell getName] [list $branch $median]
    }
    set latest [tcl::mathfunc::max {*}[dict values $medians]]
    set pads 0
    # Counts are rounded down. Rounded to the nearest step, a branch could
    # end up to half a step above the latest, which the cell pass then
    # took as every cell's target (trial c8d of run backend_6).
    dict for {cell branches} $cells {
      set cell_latest [tcl::mathfunc::max {*}[lmap item $branches { lindex $item 1 }]]
      if {$pass eq "branch"} {
        foreach item $branches {
          lassign $item branch median
          set count [expr {int(floor(($cell_latest - $median) / $unit))}]
          if {$count > 0} {
            rxb_balance_pad $branch $count
            incr pads $count
          }
        }
      } else {
        set count [expr {int(floor(($latest - $cell_latest) / $unit))}]
        if {$count > 0} {
          rxb_balance_pad $cell $count
          incr pads $count
        }
      }
    }
    utl::report [format "clock_balance: %s pass, latest median %.1f ps, %d delay buffers" $pass $latest $pads]
    estimate_parasitics -placement
  }

  set medians [rxb_balance_medians]
  set values [dict values $medians]
  utl::report [format "clock_balance: branch medians %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
