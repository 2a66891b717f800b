# ======================================================================
# scan_replace.tcl
# Swap plain flip-flops for ASAP7 scan flip-flops
# ======================================================================

# Run before placement, so that the placer sees the larger scan cells.

set scan_block [ord::get_db_block]

# ----------------------------------------------------------------------
# Cell families
# ----------------------------------------------------------------------

proc scan_cell_kind { master_name } {
  if { [regexp {^DFFHQNx[123]_ASAP7_75t_} $master_name] } { return plain_qn }
  if { [regexp {^DFFHQx4_ASAP7_75t_} $master_name] }      { return plain_q }
  if { [regexp {^DFFASRHQN} $master_name] }               { return async }
  if { [regexp {^SDF[HL]x[1-4]_ASAP7_75t_} $master_name] } { return scan }
  if { [regexp {^(DFF|DH|DL)} $master_name] }             { return other_sequential }
  return logic
}

proc scan_is_wire_cell { master_name } {
  return [regexp {^(BUF|INV|HB)} $master_name]
}

proc scan_find_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 901 "scan_replace: master $name is not loaded"
  }
  return $master
}

# Flip-flops whose D pin the net reaches, through buffers and inverters
proc scan_flops_fed_by { net } {
  set flops {}
  set pending [list $net]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if { [dict exists $seen [$net getId]] } { continue }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if { [scan_is_wire_cell $master] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend pending [$out getNet]
          }
        }
      } elseif { $pin == "D" && [scan_cell_kind $master] != "logic" } {
        lappend flops $inst
      }
    }
  }
  return $flops
}

proc scan_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getNet] }
  }
  return NULL
}

# ----------------------------------------------------------------------
# Reset synchronisers
# ----------------------------------------------------------------------

# Each synchroniser is two asynchronous-reset flip-flops and two plain
# ones. The plain stages are found from the asynchronous ones through
# buffers and inverters only, so that a register that merely uses the
# reset is never taken for a stage.
set async_flops {}
set sequential_leftovers {}
foreach inst [$scan_block getInsts] {
  set kind [scan_cell_kind [[$inst getMaster] getName]]
  if { $kind == "async" } {
    lappend async_flops $inst
  } elseif { $kind == "other_sequential" } {
    lappend sequential_leftovers $inst
  }
}

set sync_plain [dict create]
set frontier $async_flops
for { set depth 1 } { $depth <= 2 } { incr depth } {
  set next {}
  foreach inst $frontier {
    set net [scan_output_net $inst]
    if { $net == "NULL" } { continue }
    foreach flop [scan_flops_fed_by $net] {
      set kind [scan_cell_kind [[$flop getMaster] getName]]
      if { $kind == "plain_qn" || $kind == "plain_q" } {
        if { ![dict exists $sync_plain [$flop getName]] } {
          dict set sync_plain [$flop getName] $depth
          lappend next $flop
        }
      }
    }
  }
  set frontier $next
}

# An asynchronous-reset flop must feed either the second asynchronous
# stage or a plain stage, and every synchroniser leaves exactly two plain
# stages behind it.
set first_stages 0
foreach inst $async_flops {
  set feeds_async 0
  set feeds_plain 0
  foreach flop [scan_flops_fed_by [scan_output_net $inst]] {
    if { [scan_cell_kind [[$flop getMaster] getName]] == "async" } {
      incr feeds_async
    } elseif { [dict exists $sync_plain [$flop getName]] } {
      incr feeds_plain
    }
  }
  if { $feeds_async == 1 } {
    incr first_stages
  } elseif { $feeds_plain == 0 } {
    utl::error FLW 902 "scan_replace: asynchronous-reset flop [$inst getName] is not in a reset synchroniser"
  }
}
if { [llength $async_flops] != 2 * $first_stages || [dict size $sync_plain] != 2 * $first_stages } {
  utl::error FLW 903 "scan_replace: expected 2 asynchronous and 2 plain stages per reset synchroniser,\
    found $first_stages synchronisers, [llength $async_flops] asynchronous and [dict size $sync_plain] plain stages"
}
if { [llength $sequential_leftovers] > 0 } {
  utl::error FLW 904 "scan_replace: [llength $sequential_leftovers] sequential cells without a scan twin,\
    first [[lindex $sequential_leftovers 0] getName] ([[[lindex $sequential_leftovers 0] getMaster] getName])"
}

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------

set scan_en_port [$scan_block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  utl::error FLW 905 "scan_replace: no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if { $scan_en_net == "NULL" } {
  set scan_en_net [odb::dbNet_create $scan_block scan_en]
  $scan_en_port connect $scan_en_net
}

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# DFFHQN and SDFH both drive QN with the inverse of the sampled data, so
# the swap keeps the function. DFFHQx4 drives Q: its data is inverted
# ahead of the scan flop instead, which keeps Q's net and the shift path
# as they are.
set swapped [dict create]
foreach inst [$scan_block getInsts] {
  set name        [$inst getName]
  set master_name [[$inst getMaster] getName]
  set kind        [scan_cell_kind $master_name]
  if { $kind != "plain_qn" && $kind != "plain_q" } { continue }
  if { [dict exists $sync_plain $name] } { continue }

  regexp {^DFFHQN?(x[1-4])_ASAP7_75t_(\w+)$} $master_name -> drive vt
  set scan_master [scan_find_master "SDFH${drive}_ASAP7_75t_${vt}"]
  set module [$inst getModule]

  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  set scan_inst [odb::dbInst_create $scan_block $scan_master "${name}__scan"]
  if { $module != "NULL" && $module != [$scan_block getTopModule] } {
    $module addInst $scan_inst
  }
  if { [$inst isPlaced] } {
    $scan_inst setOrient [$inst getOrient]
    $scan_inst setLocation {*}[$inst getLocation]
    $scan_inst setPlacementStatus [$inst getPlacementStatus]
  }

  if { $kind == "plain_qn" } {
    [$scan_inst findITerm D] connect [dict get $nets D]
    [$scan_inst findITerm QN] connect [dict get $nets QN]
  } else {
    set inverter [odb::dbInst_create $scan_block [scan_find_master "INVx1_ASAP7_75t_${vt}"] "${name}__scan_inv"]
    set data_net [odb::dbNet_create $scan_block "${name}__scan_d"]
    [$inverter findITerm A] connect [dict get $nets D]
    [$inverter findITerm Y] connect $data_net
    [$scan_inst findITerm D] connect $data_net
    [$scan_inst findITerm QN] connect [dict get $nets Q]
  }
  [$scan_inst findITerm CLK] connect [dict get $nets CLK]
  [$scan_inst findITerm SE] connect $scan_en_net

  odb::dbInst_destroy $inst
  $scan_inst rename $name
  dict incr swapped "$master_name -> [$scan_master getName]"
}

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

set total 0
dict for {swap count} $swapped {
  utl::report [format "scan_replace: %6d  %s" $count $swap]
  incr total $count
}
utl::report [format "scan_replace: %6d  flops swapped" $total]
utl::report [format "scan_replace: %6d  reset synchroniser flops kept (%d asynchronous, %d plain)" \
  [expr { [llength $async_flops] + [dict size $sync_plain] }] [llength $async_flops] [dict size $sync_plain]]
foreach inst $async_flops {
  utl::report "scan_replace: kept, asynchronous stage  [$inst getName]"
}
foreach name [dict keys $sync_plain] {
  utl::report "scan_replace: kept, plain stage         $name"
}
if { $total == 0 } {
  utl::error FLW 906 "scan_replace: no flip-flop was swapped"
}
