# ----------------------------------------------------------------------
# eco_slack.tcl
# Functional setup slack lists for the ECO's shift-mode hold mends
# ----------------------------------------------------------------------

# The shift-mode sessions of the ECO (eco.tcl) time shift mode alone, so
# they read these lists to keep their hold delay off paths that
# functional setup needs: on backend_10 a 133 ps delay cell on
# in1_cell_valid left functional setup at -113.3 ps.
#
# Two lists are written, each line a Tcl list of a name and a slack (ps,
# worst over the corners):
# - nets: the worst slack over the pins of each signal net, for the hold
#   repair's guard, which keeps a whole net out of the repair;
# - pins: the slack at each pin, for the mends, which put delay cells
#   ahead of one pin alone. On backend_14 u_intake0.pin_pass[1]/D had
#   390 ps of functional setup slack, but its net read about 125 ps from
#   another load, so the mend left it 8.1 ps short of shift hold.
# Only pins and nets below the limit are listed; one not listed has at
# least that much.
proc rxb_write_func_slack {net_file pin_file limit} {
  set worst [dict create]
  set pin_slack [dict create]
  # A port's net is reached through the cell pins on it
  set pins [get_pins -hierarchical *]
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= $limit} continue
    dict set pin_slack [get_full_name $pin] $slack
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  foreach {file list} [list $net_file $worst $pin_file $pin_slack] {
    set f [open $file w]
    dict for {name slack} $list {
      puts $f [list $name [format %.1f $slack]]
    }
    close $f
  }
  utl::report "eco: [dict size $worst] nets and [dict size $pin_slack] pins below $limit ps of functional setup slack listed, [llength $pins] pins read"
}

# A list written above as a dict. A missing file or an unreadable line
# stops the session.
proc rxb_read_slack_list {file} {
  if {![file exists $file]} {
    utl::error FLW 965 "eco: no functional slack list $file"
  }
  set list [dict create]
  set f [open $file]
  set lines [split [string trim [read $f]] \n]
  close $f
  foreach line $lines {
    if {[catch {llength $line} length] || $length != 2 || ![string is double -strict [lindex $line 1]]} {
      utl::error FLW 966 "eco: unreadable line in $file: $line"
    }
    dict set list {*}$line
  }
  return $list
}

# Functional setup slack of a database of the ECO, from a session of its
# own: the design as the functional session loads it, with the SPEF that
# this session extracted. The mend session uses it, since the shift
# session's hold cells and slew buffers have spent some of the slack that
# the functional session listed.
proc rxb_func_slack_of {database spef net_file pin_file limit} {
  set script [join [list \
    [list source $::env(SCRIPTS_DIR)/load.tcl] \
    [list load_design $database 5_route.sdc] \
    {*}[lmap corner $::env(CORNERS) { list read_spef -corner $corner $spef }] \
    {set_propagated_clock [all_clocks]} \
    [list source $::env(RXB_FLOW)/eco_slack.tcl] \
    [list rxb_write_func_slack $net_file $pin_file $limit]] \n]
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit << $script 2>@1
  foreach file [list $net_file $pin_file] {
    if {![file exists $file]} {
      utl::error FLW 969 "eco: the functional timing of $database wrote no $file"
    }
  }
}
