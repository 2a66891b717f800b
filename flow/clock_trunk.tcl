# ----------------------------------------------------------------------
# clock_trunk.tcl
# Core clock trunks from the roots to the leaf taps
# ----------------------------------------------------------------------

# Each core root drives a spine along the middle of the core each way
# from its pin, with a repeater every trunk step, and the spines drive
# taps placed among the registers, one for each column and half of the
# core. The tree builder then builds only the leaf level below each tap
# and below each clock gate (clock_tree_synthesis -clk_nets), and the
# taps are balanced by delay once the leaves are built (clock_balance.tcl).
# With the stock builder, clk_n, whose registers lie up to 200 um either
# side of its pin, reached 393.7 ps of insertion at global route
# (backend_3).

# The hook is sourced inside a procedure, and the procedures below share
# these settings.
global trunk_block trunk_dbu trunk_core trunk_cell tap_cell

source $::env(RXB_FLOW)/cts_repair.tcl

set trunk_block [ord::get_db_block]
set trunk_dbu   [$trunk_block getDbUnitsPerMicron]
set trunk_core  [$trunk_block getCoreArea]
set trunk_cell  [[ord::get_db] findMaster $::env(RXB_TRUNK_BUF)]
set tap_cell    [[ord::get_db] findMaster $::env(RXB_TAP_BUF)]
set trunk_step  [expr {$::env(RXB_TRUNK_STEP) * $trunk_dbu}]
set gate_span   [expr {$::env(RXB_GATE_SPAN) * $trunk_dbu}]
set gate_group_span [expr {$::env(RXB_GATE_GROUP_SPAN) * $trunk_dbu}]

# ======================================================================
# Helpers
# ======================================================================

proc rxb_trunk_place {inst x y} {
  global trunk_core
  set master [$inst getMaster]
  set x [expr {min(max(int($x), [$trunk_core xMin]), [$trunk_core xMax] - [$master getWidth])}]
  set y [expr {min(max(int($y), [$trunk_core yMin]), [$trunk_core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A buffer at (x, y) in database units driving a new net, fed from net
# source
proc rxb_trunk_buffer {name master source x y} {
  global trunk_block
  set inst [odb::dbInst_create $trunk_block $master $name]
  set net  [odb::dbNet_create $trunk_block ${name}_net]
  $net setSigType CLOCK
  if {$source ne "NULL"} {
    [$inst findITerm A] connect $source
  }
  [$inst findITerm Y] connect $net
  rxb_trunk_place $inst $x $y
  return $net
}

# Centre of iterms in database units
proc rxb_trunk_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# Split {iterm x y} sinks in two along the longer side until each group
# spans at most the given length
proc rxb_trunk_split {sinks span} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($dx, $dy) <= $span || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set sinks [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half  [expr {[llength $sinks] / 2}]
  concat [rxb_trunk_split [lrange $sinks 0 [expr {$half - 1}]] $span] \
         [rxb_trunk_split [lrange $sinks $half end] $span]
}

# Tree columns. The banks stand almost the core's full height, and over
# a bank M6 is the only layer that runs east-west, shared with every
# signal that crosses it. On backend_13 the global route sent five
# clock nets that crossed a central bank round its end, 93 to 154 um of
# M5 for 23 to 76 um of reach, and they added 23 to 34 ps to whole
# branches. With RXB_TAP_COLUMNS = channels, the columns end at the
# banks' middles, so that a column holds the registers of one channel
# between banks (and of the strips above or below the banks beside it),
# and neither a column's nets nor a clock gate's copies cross a bank.
# With width, the columns are RXB_TAP_WIDTH wide from the core's west
# edge.
proc rxb_trunk_edges {} {
  global trunk_block trunk_core trunk_dbu
  set edges {}
  if {$::env(RXB_TAP_COLUMNS) eq "channels"} {
    foreach inst [$trunk_block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[$box getDY] * 2 < [$trunk_core dy]} continue
      lappend edges [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  } elseif {$::env(RXB_TAP_COLUMNS) eq "width"} {
    set width [expr {$::env(RXB_TAP_WIDTH) * $trunk_dbu}]
    for {set x [expr {[$trunk_core xMin] + $width}]} {$x < [$trunk_core xMax]} {set x [expr {$x + $width}]} {
      lappend edges $x
    }
  } else {
    utl::error FLW 33 "clock_trunk: RXB_TAP_COLUMNS is '$::env(RXB_TAP_COLUMNS)', not channels or width"
  }
  lsort -integer $edges
}

proc rxb_trunk_column {x} {
  set column 0
  foreach edge $::rxb_trunk_edges {
    if {$x >= $edge} { incr column }
  }
  return $column
}

set ::rxb_trunk_edges [rxb_trunk_edges]
utl::report "clock_trunk: column edges at [lmap edge $::rxb_trunk_edges { format %.1f [expr {double($edge) / $trunk_dbu}] }] um"

# ======================================================================
# Roots
# ======================================================================

set roots {}
foreach mux [get_cells -hierarchical -filter "ref_name =~ AO22*" *u_clock_mux_*] {
  set inst [$trunk_block findInst [get_full_name $mux]]
  set port [[lindex [[[$inst findITerm A1] getNet] getBTerms] 0] getName]
  set root [$trunk_block findInst [regsub {\..*$} [$inst getName] {}]_buffer]
  lappend roots $port $root
}

# ======================================================================
# Clock gates
# ======================================================================

# A prefetch entry's gate drives 138 registers spread over up to 87 um,
# and a tree built below it took up to 190 ps more than an ungated leaf.
# Each gate is copied for every group of its registers that spans more
# than the gate span, and each copy stands at the middle of its group.
# The copies share the gate's clock, enable and test enable. A group
# never spans two columns.
set clones 0
foreach inst [$trunk_block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set by_column [dict create]
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend by_column [rxb_trunk_column $x] [list $iterm $x $y]
  }
  if {[dict size $by_column] == 0} continue
  set groups {}
  foreach column [lsort -integer [dict keys $by_column]] {
    lappend groups {*}[rxb_trunk_split [dict get $by_column $column] $gate_span]
  }
  set index 0
  foreach group $groups {
    set gate $inst
    if {$index > 0} {
      set gate [odb::dbInst_create $trunk_block [$inst getMaster] [$inst getName]_copy$index]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $trunk_block [$gated getName]_copy$index]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      incr clones
    }
    rxb_trunk_place $gate {*}[rxb_trunk_centre [lmap sink $group { lindex $sink 0 }]]
    incr index
  }
}
utl::report "clock_trunk: $clones clock gate copies"

# ======================================================================
# Taps and spines
# ======================================================================

set ::rxb_tap_nets {}
foreach {port root} $roots {
  if {$port ni {clk_n clk_s}} continue
  set rnet [[$root findITerm Y] getNet]
  lassign [[$root findITerm Y] getAvgXY] found root_x root_y

  # Sinks by column and half
  set cells  [dict create]
  set middle [$trunk_core yCenter]
  foreach iterm [$rnet getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend cells [list [rxb_trunk_column $x] [expr {$y >= $middle}]] $iterm
  }

  # Each cell gets a cell buffer at the centre of its sinks. It drives
  # a tap buffer for the cell's registers, below which the tree builder
  # builds the leaves, and a gate buffer for each group of the cell's
  # clock gates, which the builder leaves alone. A gated register thus
  # sits one gate and a short tree below its cell, like an ungated one.
  set taps {}
  dict for {key sinks} $cells {
    set registers {}
    set gates {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [list $iterm $x $y]
      } else {
        lappend registers $iterm
      }
    }
    lassign [rxb_trunk_centre $sinks] x y
    set cell_name ${port}_cell_[join $key _]
    set cell_net [rxb_trunk_buffer $cell_name $trunk_cell NULL $x $y]
    if {[llength $registers] > 0} {
      set net [rxb_trunk_buffer ${port}_tap_[join $key _] $tap_cell $cell_net {*}[rxb_trunk_centre $registers]]
      foreach iterm $registers {
        $iterm disconnect
        $iterm connect $net
      }
      lappend ::rxb_tap_nets [$net getName]
    }
    set group_count 0
    if {[llength $gates] > 0} {
      foreach group [rxb_trunk_split $gates $gate_group_span] {
        set iterms [lmap gate $group { lindex $gate 0 }]
        set net [rxb_trunk_buffer ${port}_gate_[join $key _]_$group_count $tap_cell $cell_net {*}[rxb_trunk_centre $iterms]]
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $net
        }
        incr group_count
      }
    }
    lappend taps [list [list [$trunk_block findInst $cell_name]] $x $y]
    utl::report [format "clock_trunk: %s cell %s at %.1f %.1f um, %d registers, %d clock gates in %d groups" $port \
      [join $key _] [expr {$x / $trunk_dbu}] [expr {$y / $trunk_dbu}] [llength $registers] [llength $gates] $group_count]
  }

  # The root drives a spine driver for each side, at the taps' mean row
  # or at RXB_SPINE_Y (um). Each spine runs out along that row with a
  # repeater every trunk step, and each tap hangs on the spine segment
  # above it. The central banks stand on the core's south edge and leave
  # a strip along the north edge, where M2 and M4 carry the signals and
  # M6 is nearly free: on backend_13's global route, M6 over those banks
  # held 5 to 7 wires a routing cell of about 8 tracks at the taps' mean
  # row (near 50 um) and 0 to 3 at 88 to 96 um over three of the four.
  # A spine at that row crosses the central banks in the strip and the
  # outer banks, whose M6 is lightly used, over the bank.
  if {$::env(RXB_SPINE_Y) ne ""} {
    set spine_y [expr {$::env(RXB_SPINE_Y) * $trunk_dbu}]
  } else {
    set spine_y 0.0
    foreach tap $taps {
      set spine_y [expr {$spine_y + [lindex $tap 2] / [llength $taps]}]
    }
  }
  foreach side {west east} {
    set sign [expr {$side eq "west" ? -1 : 1}]
    set mine {}
    foreach tap $taps {
      if {($side eq "west") == ([lindex $tap 1] < $root_x)} { lappend mine $tap }
    }
    if {[llength $mine] == 0} continue
    set reach [tcl::mathfunc::max {*}[lmap tap $mine { expr {abs([lindex $tap 1] - $root_x)} }]]
    set segments [list [rxb_trunk_buffer ${port}_spine_$side $trunk_cell $rnet $root_x $spine_y]]
    for {set step 1} {$step * $trunk_step < $reach} {incr step} {
      lappend segments [rxb_trunk_buffer ${port}_spine_${side}_$step $trunk_cell [lindex $segments end] \
        [expr {$root_x + $sign * $step * $trunk_step}] $spine_y]
    }
    foreach tap $mine {
      set segment [lindex $segments [expr {min(int(abs([lindex $tap 1] - $root_x) / $trunk_step), [llength $segments] - 1)}]]
      foreach buffer [lindex $tap 0] {
        [$buffer findITerm A] connect $segment
      }
    }
    utl::report "clock_trunk: $port $side spine with [llength $segments] drivers and [llength $mine] taps"
  }
}

# ======================================================================
# Tree builder on the leaf nets alone
# ======================================================================

# Given a list of nets, the builder leaves every other clock net as it
# is. Gated nets get a tree only when listed, and the register interface
# tree is built whole from its root. The builder splits the list at
# spaces and reads the names as the database writes them.
set leaf_nets $::rxb_tap_nets
foreach inst [$trunk_block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} { lappend leaf_nets [$net getName] }
}
foreach {port root} $roots {
  if {$port in {clk_n clk_s}} continue
  lappend leaf_nets [[[$root findITerm Y] getNet] getName]
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets [list [join $leaf_nets { }]]"
utl::report "clock_trunk: tree builder on [llength $leaf_nets] nets"
