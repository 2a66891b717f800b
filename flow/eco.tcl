# ----------------------------------------------------------------------
# eco.tcl
# Timing ECO round on the routed database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(RXB_FLOW)/cts_repair.tcl

load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ======================================================================
# Parasitics by corner
# ======================================================================

# Sign-off's own extraction where it exists (RXB_ECO_SPEF_DIR, one
# CORNER.spef each), else the flow's. Both are read once for each corner.
foreach corner $::env(CORNERS) {
  set spef $::env(RESULTS_DIR)/6_final.spef
  if {[info exists ::env(RXB_ECO_SPEF_DIR)]} {
    foreach name [list $corner [dict get {WC SS TC TT BC FF} $corner]] {
      if {[file exists $::env(RXB_ECO_SPEF_DIR)/$name.spef]} {
        set spef $::env(RXB_ECO_SPEF_DIR)/$name.spef
      }
    }
  }
  read_spef -corner $corner $spef
}
rxb_report_slack "eco: before"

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
# (DRT-1231). Destroy its wires too and run this script again.
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# ======================================================================
# Fill and save
# ======================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_eco.sdc
