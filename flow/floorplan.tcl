# ----------------------------------------------------------------------
# floorplan.tcl
# Macro placement, halos and channel blockages
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_w  [expr {$core_x1 - $core_x0}]

set site_w  0.054
set halo    2.0

proc snap_x {x} {
  global core_x0 site_w
  return [expr {$core_x0 + round(($x - $core_x0) / $site_w) * $site_w}]
}

proc pipe_of {name} {
  if {![regexp {u_buffer(\d)} $name -> pipe]} {
    utl::error FLW 1 "$name: no pipe in the instance name"
  }
  return $pipe
}

# ======================================================================
# Macros by pipe
# ======================================================================

# Each pipe's buffer logic sits in a channel between its two banks, which
# face it: bank 0 is mirrored (MY) so that its pins turn east, bank 1
# stays R0 with its pins to the west. Pipes 0 and 2 hold the west half
# and pipes 1 and 3 the east half; the outer pairs belong to the north
# pipes, so that the south pins over each half have a pair of their own.
set pair_center {0 0.15 1 0.85 2 0.36 3 0.64}
set channel     24.0

foreach pipe {0 1 2 3} {
  dict set banks $pipe {}
  dict set descs $pipe {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    dict lappend banks [pipe_of [$inst getName]] $inst
  } elseif {$master eq "fakeram7_64x28"} {
    dict lappend descs [pipe_of [$inst getName]] $inst
  }
}

foreach pipe {0 1 2 3} {
  set pair [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $banks $pipe]]
  set desc [dict get $descs $pipe]
  if {[llength $pair] != 2 || [llength $desc] != 1} {
    utl::error FLW 2 "pipe $pipe has [llength $pair] banks and [llength $desc] descriptor memories"
  }
  lassign $pair bank0 bank1
  set bank_w  [expr {double([[$bank0 getMaster] getWidth]) / $dbu}]
  set bank_h  [expr {double([[$bank0 getMaster] getHeight]) / $dbu}]
  set desc_h  [expr {double([[$desc getMaster] getHeight]) / $dbu}]

  set center  [expr {$core_x0 + [dict get $pair_center $pipe] * $core_w}]
  set west_x  [snap_x [expr {$center - $channel / 2 - $bank_w}]]
  set east_x  [snap_x [expr {$center + $channel / 2}]]

  # North pipes hang their banks from the north edge and put the
  # descriptor memory under bank 1 on the south edge; south pipes the
  # other way round.
  if {$pipe < 2} {
    set bank_y [expr {$core_y1 - $bank_h}]
    set desc_y $core_y0
  } else {
    set bank_y $core_y0
    set desc_y [expr {$core_y1 - $desc_h}]
  }

  place_macro -macro_name [$bank0 getName] -location [list $west_x $bank_y] -orientation MY
  place_macro -macro_name [$bank1 getName] -location [list $east_x $bank_y] -orientation R0
  place_macro -macro_name [$desc getName]  -location [list $east_x $desc_y] -orientation R0
}

# ======================================================================
# Halos
# ======================================================================

# An instance halo holds its margins (left, bottom, right, top), as in
# the DEF's HALO.
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# ======================================================================
# Channel mouths
# ======================================================================

# The placer packs the mouths of channels between macros, and the routes
# that must enter a channel on M2 to M4 then overflow there. A soft
# blockage 5 um deep keeps each open end for buffers and routing.
set mouth 5.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach left $macros {
  set a [$left getBBox]
  foreach right $macros {
    set b [$right getBBox]
    set gap [expr {double([$b xMin] - [$a xMax]) / $dbu}]
    if {$gap <= 2 * $halo || $gap > 30.0} continue
    set low  [expr {double(max([$a yMin], [$b yMin])) / $dbu}]
    set high [expr {double(min([$a yMax], [$b yMax])) / $dbu}]
    if {$high - $low < 2 * $mouth} continue
    set x0 [expr {double([$a xMax]) / $dbu + $halo}]
    set x1 [expr {double([$b xMin]) / $dbu - $halo}]
    if {$low > $core_y0 + 0.1} {
      create_blockage -region [list $x0 $low $x1 [expr {$low + $mouth}]] -soft
    }
    if {$high < $core_y1 - 0.1} {
      create_blockage -region [list $x0 [expr {$high - $mouth}] $x1 $high] -soft
    }
  }
}

source $::env(RXB_FLOW)/pins.tcl
