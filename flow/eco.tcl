# ----------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database
# ----------------------------------------------------------------------

# Sourced after the fill step has loaded 5_route.odb and copied it to
# 6_1_fill.odb. A round runs only where extracted slack misses, and then
# writes 6_1_fill.odb again, so that the final report and the GDS take
# the repaired database.
source $::env(RXB_FLOW)/cts_repair.tcl

set_propagated_clock [all_clocks]
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# ======================================================================
# Extracted slack
# ======================================================================

# The kit has one set of extraction rules, so every corner reads the
# same file, each on its own.
proc rxb_eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

rxb_eco_extract 6_eco_before
rxb_report_slack "eco: before"

set missed 0
foreach {scene side} {WC max WC min TC min BC min} {
  if {[sta::worst_slack -$side -scene $scene] < 0} { set missed 1 }
}
if {!$missed} {
  utl::report "eco: no slack missed, database left as routed"
  return
}

# ======================================================================
# Edits
# ======================================================================

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------
# Clock leaves: sign-off read clock slew up to 244.7 ps at TT against
# 60 ps at 576 register clock pins (run backend_2), on leaf nets of the
# gated prefetch trees whose few sinks lie up to 87 um apart. Each leaf
# net with a sink over the limit is split in two along its longer side,
# each half behind a buffer at its centroid, so that every sink of the
# leaf gains the same stage. The session's slew is the slowest scene's,
# so the split errs towards more leaves.
# ----------------------------------------------------------------------
proc rxb_split_clock_leaves {limit} {
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set nets [$net getName] $net
  }
  set added 0
  dict for {name net} $nets {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
    }
    set box  [$net getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half  [expr {([llength $sinks] + 1) / 2}]
    foreach group [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
      if {![llength $group]} continue
      lassign [rxb_centroid $group] x y
      # The timer's names carry no escapes
      set pins [lmap sink $group { sta::find_pin [string map {\\ ""} [lindex $sink 0]] }]
      insert_buffer -net [get_nets [$net getName]] -load_pins $pins \
        -buffer_cell BUFx12f_ASAP7_75t_SL -location [list $x $y] \
        -buffer_name rxb_clock_split_$added -net_name rxb_clock_split_$added
      incr added
    }
  }
  utl::report "eco: [dict size $nets] clock leaf nets split, $added buffers"
}

# ----------------------------------------------------------------------
# Hold left after repair: repair_timing -hold leaves a few endpoints
# (RSZ-0064, the bank write-data inputs in the trial on backend_2). Each
# gets one delay cell ahead of its pin, where its setup slack allows.
# ----------------------------------------------------------------------
proc rxb_mend_hold {count} {
  set delay_cells [lmap name $::env(HOLD_DELAY_CELLS) { string cat */ $name }]
  unset_dont_use $delay_cells
  set mended 0
  # Path ends go stale once timing updates, so names and slacks are
  # taken first.
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -slack_max 0] {
    lappend ends [list [get_full_name [[$path vertex] pin]] [expr {[$path slack] * 1e12}]]
  }
  set ends [lrange [lsort -real -index 1 $ends] 0 [expr {$count - 1}]]
  foreach end $ends {
    lassign $end name slack
    set pin [sta::find_pin $name]
    if {$pin eq "" || [$pin is_top_level_port]} {
      utl::report "eco: hold [format %.1f $slack] ps at port $name left"
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup < 60 - $slack} {
      utl::report "eco: hold [format %.1f $slack] ps at [get_full_name $pin] left, setup slack [format %.1f $setup] ps"
      continue
    }
    set cell [expr {$slack < -10 ? "HB2xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]
    insert_buffer -load_pins $pin -buffer_cell $cell \
      -buffer_name rxb_hold_mend_$mended -net_name rxb_hold_mend_$mended
    incr mended
  }
  set_dont_use $delay_cells
  utl::report "eco: $mended hold endpoints mended with a delay cell"
}

# scan_mode buffering and the shift-mode balance are made before routing
# (cts_post.tcl, route_pre_grt.tcl).
rxb_split_clock_leaves 60

# Slew and capacitance on the extracted parasitics: sign-off read 358
# slew misses at SS on routed nets of weak drivers (run backend_2).
repair_design -slew_margin 10 -cap_margin 10 -verbose

rxb_repair_setup_hold
rxb_mend_hold 40

# Cells that kept their master and place stay where they are, so that
# only new and resized cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ======================================================================
# Rerouting
# ======================================================================

# Nets on new, resized or moved cells, which the incremental global route
# takes up again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
utl::report "eco: [dict size $touched] nets touched by the edits"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# A trial stops here, before the detailed route, with the edited
# database saved apart; the stage then finishes on the routed copy.
if {[info exists ::env(RXB_ECO_STOP)] && $::env(RXB_ECO_STOP) eq "edits"} {
  orfs_write_db $::env(RESULTS_DIR)/6_eco_edits.odb
  utl::report "eco: trial stopped before detailed route"
  return
}

# The detailed router scales with threads, as in the routing stage
if {[info exists ::env(RXB_ECO_CORES)]} {
  set_thread_count $::env(RXB_ECO_CORES)
}

# The detailed router does not keep the wires of untouched nets beside
# the new guides: on backend_2, with only the 1,799 touched nets stripped,
# its first iteration counted 2.08 million violations at 60% and 42 GB.
# Every signal wire therefore goes, and the whole block is routed again
# from the incremental global route's guides.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# ======================================================================
# Fill and save
# ======================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

rxb_eco_extract 6_eco_after
rxb_report_slack "eco: after"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
