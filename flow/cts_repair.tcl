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
