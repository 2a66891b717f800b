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

rxb_repair_setup_hold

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

# Every net on a new, resized or moved cell loses its wires, and the
# incremental global route then guides only those.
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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::report "eco: [dict size $touched] nets to reroute"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# A net that was not touched can still lose its pin access here
# (DRT-1231). Its wires then need destroying too, before a second run.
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
