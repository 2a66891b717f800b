# ----------------------------------------------------------------------
# cts_post.tcl
# Macro clock pins, scan_mode buffers, port budgets and repair after
# the tree
# ----------------------------------------------------------------------

source $::env(RXB_FLOW)/cts_repair.tcl

# ======================================================================
# Core clock balance
# ======================================================================

if {$::env(RXB_CLOCK_TRUNK)} {
  source $::env(RXB_FLOW)/clock_balance.tcl
  if {$::env(RXB_REMOVE_ROOT_BUFFERS)} {
    rxb_remove_root_buffers
  }
  rxb_clock_balance
}

# ======================================================================
# Macro clock pins onto the register tree
# ======================================================================

# Each macro gets a clock buffer of its own, beside the leaf buffer of
# its nearest ungated register and on that leaf buffer's input net, so
# that it sits at the registers' depth of the tree. The wire to the
# macro then hangs on the new buffer alone. Hung on a tree net directly,
# a bank's 25 fF pin and its wire slowed that branch by 280 ps, and a
# buffer beside the macro, fed from two levels up, still slowed the
# registers on its branch by 40 ps.
set block [ord::get_db_block]
set clock_master [[ord::get_db] findMaster $::env(RXB_MACRO_CLOCK_BUF)]
set count 0
foreach record $::rxb_macro_clocks {
  lassign $record inst_name pin_name root_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found macro_x macro_y

  set ranked {}
  foreach sink [rxb_ungated_sinks [$block findNet $root_name]] {
    set leaf_driver [rxb_net_driver [$sink getNet]]
    if {$leaf_driver eq "NULL" || ![rxb_is_tree_buffer $leaf_driver]} continue
    lassign [$sink getAvgXY] found x y
    lappend ranked [list [expr {abs($x - $macro_x) + abs($y - $macro_y)}] $leaf_driver]
  }
  if {[llength $ranked] == 0} {
    utl::error FLW 31 "cts_post: no buffered register under $root_name for $inst_name"
  }
  set leaf_driver [lindex [lsort -integer -index 0 $ranked] 0 1]
  set parent [rxb_input_net $leaf_driver]
  lassign [$leaf_driver getLocation] buffer_x buffer_y

  set buffer [odb::dbInst_create $block $clock_master clkbuf_macro_$count]
  set net    [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  utl::report "cts_post: $inst_name/$pin_name by clkbuf_macro_$count from [$parent getName]"
  incr count
}

detailed_placement
estimate_parasitics -placement

# ======================================================================
# scan_mode buffering
# ======================================================================

# insert_buffer needs parasitics that match the netlist, hence the
# estimate above.
rxb_buffer_scan_mode

detailed_placement
estimate_parasitics -placement

# ======================================================================
# Port budgets against the built tree
# ======================================================================

# The placed SDC holds the port delays against the ideal clock edge.
# They are removed before the constraints are read again, so that only
# the delays against the mean arrival remain.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(RXB_SDC_FILE)

rxb_report_slack "cts_post: before repair"
report_clock_latency -scenes WC -include_internal_latency -digits 1
report_checks -path_delay min -scenes BC -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay max -scenes WC -group_path_count 3 -digits 1

if {[info exists ::env(RXB_CTS_SNAPSHOT)]} {
  write_db $::env(RESULTS_DIR)/4_1_before_repair.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/4_1_before_repair.sdc
  if {$::env(RXB_CTS_SNAPSHOT) eq "stop"} {
    utl::error FLW 32 "cts_post: stopped before repair, as RXB_CTS_SNAPSHOT asks"
  }
}

# ======================================================================
# Scan chains by clock leaf
# ======================================================================

# Neighbours on a chain are brought onto one clock leaf, or ordered so
# that the capture clock is not later than the launch clock, before hold
# repair. On the stock tree of backend_4, 9,974 of 14,032 scan links
# crossed leaves and hold repair on them alone took 5,412 buffers.
source $::env(RXB_FLOW)/scan_reorder.tcl
rxb_scan_reorder

# ======================================================================
# Repair and legalisation
# ======================================================================

rxb_repair_setup_hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

rxb_report_slack "cts_post: after repair"
