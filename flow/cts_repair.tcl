# ----------------------------------------------------------------------
# cts_repair.tcl
# Clock tree walks, slack summary and timing repair
# ----------------------------------------------------------------------

# ======================================================================
# Clock tree walks
# ======================================================================

proc rxb_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc rxb_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc rxb_is_tree_buffer {inst} {
  return [regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]
}

# Register clock pins reached from a root through tree buffers alone,
# leaving out everything behind a clock gate
proc rxb_ungated_sinks {root} {
  set sinks {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] || [[$inst getMaster] isBlock]} continue
      if {[rxb_is_tree_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# ======================================================================
# Slack summary
# ======================================================================

proc rxb_report_slack {label} {
  foreach {scene side} {WC max WC min TC min BC min} {
    set worst [sta::worst_slack -$side -scene $scene]
    set total [sta::total_negative_slack -$side -scene $scene]
    utl::report [format "%s: %s %-5s worst %8.1f ps, total %10.1f ps" \
      $label $scene [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
  }
}

# ======================================================================
# Repair
# ======================================================================

# Setup first, then hold. Setup repair is bounded by iterations, because
# on this design it can go on for an hour at one worst slack while the
# total creeps down. The HB delay cells are barred by the platform's
# *xp* pattern and freed for the hold pass alone, so that no other step
# uses them.
proc rxb_repair_setup_hold {{helper repair_timing_helper}} {
  $helper -setup -max_iterations $::env(RXB_SETUP_ITERATIONS)
  set delay_cells [lmap name $::env(HOLD_DELAY_CELLS) { string cat */ $name }]
  unset_dont_use $delay_cells
  $helper -hold
  set_dont_use $delay_cells
}

# ======================================================================
# Edits ahead of routing
# ======================================================================

# Centre in microns of {name x y} items in database units
proc rxb_centroid {items} {
  set dbu [[ord::get_db_block] getDefUnits]
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  list [expr {double($x) / [llength $items] / $dbu}] [expr {double($y) / [llength $items] / $dbu}]
}

# ----------------------------------------------------------------------
# scan_mode: the port drives 35 loads across the core unbuffered, since
# port buffering skips an input under case analysis; sign-off read over
# 2 ns of slew on it at SS (run backend_2). Loads are taken in groups
# along x, each behind a buffer at its centroid, and the port drives
# those through one strong buffer. The clock tree stage inserts them
# (cts_post.tcl), ahead of repair.
# ----------------------------------------------------------------------
proc rxb_buffer_scan_mode {} {
  set bterm [[ord::get_db_block] findBTerm scan_mode]
  set net [get_nets [[$bterm getNet] getName]]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    lappend loads [list $pin $x $y]
  }
  set loads [lsort -integer -index 1 $loads]
  set size  [expr {max(1, int(ceil([llength $loads] / 5.0)))}]
  set index 0
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    lassign [rxb_centroid $group] x y
    insert_buffer -net $net -load_pins [lmap load $group { lindex $load 0 }] \
      -buffer_cell BUFx4f_ASAP7_75t_R -location [list $x $y] \
      -buffer_name rxb_scan_mode_leaf_$index -net_name rxb_scan_mode_leaf_$index
    incr index
  }
  insert_buffer -net $net -buffer_cell BUFx12f_ASAP7_75t_R \
    -buffer_name rxb_scan_mode_root -net_name rxb_scan_mode_root
  utl::report "scan_mode buffered, [llength $loads] loads in $index groups"
}

# ----------------------------------------------------------------------
# Shift-mode balance of the register interface tree: in shift mode
# scan_clk reaches the clk_apb tree through its mux straight from the
# port buffer, while the core trees sit behind longer balancing. Sign-off
# read the clk_apb tree's median sink 231/185/161 ps ahead of the core
# trees' at SS/TT/FF (run backend_2), and hold missed by up to 240 ps on
# register-to-core paths that only shift mode times. BUFx2 cells ahead
# of the mux's scan input delay that tree in shift mode alone; the
# functional input of the mux is untouched. Ten of them (272/180/128 ps
# unloaded) moved the tree's median by only 181/99/55 ps in a trial
# (eco2), since the mux then sees a sharp edge in place of the port
# buffer's long net. The count is set by RXB_SHIFT_BALANCE and inserted
# before global routing (route_pre_grt.tcl); shift mode alone sees it.
# ----------------------------------------------------------------------
proc rxb_shift_balance {count} {
  set name u_clock_mux_apb.u_select
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 901 "no instance $name"
  }
  set dbu  [[ord::get_db_block] getDefUnits]
  set core [[ord::get_db_block] getCoreArea]
  lassign [[$inst findITerm B1] getAvgXY] ok x y
  # The row of buffers runs from the mux towards the core's middle, so
  # that a mux at the core's edge keeps them inside it.
  set step [expr {$x < [$core xCenter] ? 0.5 : -0.5}]
  set y    [expr {min(max($y, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
  # Each buffer goes between the last one and the pin, so the first
  # stands furthest from the mux.
  for {set i 0} {$i < $count} {incr i} {
    set pin [get_pins $name/B1]
    set location [list [expr {double($x) / $dbu + $step * (2 + $count - 1 - $i)}] [expr {double($y) / $dbu}]]
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_cell BUFx2_ASAP7_75t_R -location $location \
      -buffer_name rxb_shift_delay_$i -net_name rxb_shift_delay_$i
  }
  utl::report "$count buffers ahead of $name/B1"
}
