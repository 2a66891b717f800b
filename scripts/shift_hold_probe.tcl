# ----------------------------------------------------------------------
# shift_hold_probe.tcl
# Shift-mode hold misses by launching and capturing tree
# ----------------------------------------------------------------------

# A measurement for the run records, with no limit. PROBE_DB, PROBE_SPEF
# and PROBE_CORNER (SS, TT or FF) name the database, its extraction and
# the corner; the worst hold slack and the count of endpoints under
# 150 ps are printed by class, and then the slew at the scan_mode
# buffers' inputs.

source $::env(RXB_ROOT)/scripts/read_corner_libs.tcl
rxb_read_corner_libs $::env(PROBE_CORNER)
read_db $::env(PROBE_DB)
read_spef $::env(PROBE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(RXB_ROOT)/constraints/rxb_shift.sdc
set_propagated_clock [all_clocks]

# Registers of the clk_apb tree, below its mux

set block [ord::get_db_block]
set mux [$block findInst u_clock_mux_apb.u_select]
if {$mux eq "NULL"} {
  error "shift_hold_probe: no clk_apb mux"
}
set apb [dict create]
set pending [list [[$mux findITerm Y] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|CKINV|INV|HB|ICG)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    } else {
      dict set apb [string map {\\ ""} [$inst getName]] 1
    }
  }
}
puts "clk_apb tree registers: [dict size $apb]"

# Hold by class

proc rxb_probe_class {pin apb} {
  if {[string first / $pin] < 0} {
    regsub {\[.*} $pin "" port
    return $port
  }
  set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
  expr {[dict exists $apb $inst] ? "clk_apb" : "core"}
}

set classes [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 -slack_max 150] {
  set slack [expr {[$path slack] * 1e12}]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [[$path vertex] pin]]
  set class "[rxb_probe_class $start $apb] to [rxb_probe_class $end $apb]"
  if {![dict exists $classes $class]} { dict set classes $class [list 1e9 0 0 ""] }
  lassign [dict get $classes $class] worst count missed example
  if {$slack < $worst} {
    set worst $slack
    set example "$start to $end"
  }
  incr count
  if {$slack < 0} { incr missed }
  dict set classes $class [list $worst $count $missed $example]
}
dict for {class figures} $classes {
  lassign $figures worst count missed example
  puts [format "%s %-32s worst %7.1f ps, %5d under 150 ps, %5d missed, %s" \
    $::env(PROBE_CORNER) $class $worst $count $missed $example]
}

# scan_mode buffers

foreach pin [get_pins -of_objects [get_cells rxb_scan_mode*] -filter "direction == input"] {
  puts [format "%s slew %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
}
