# ----------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database
# ----------------------------------------------------------------------

# The ECO runs in three sessions (RXB_ECO_MODE): the functional session
# repairs the routed database, the shift session repairs the hold of
# that result in shift mode, which no earlier stage times, and the mend
# session mends the shift-mode hold that the shift session's route left.
# The detailed router's first passes took about 20 minutes whatever the
# number of nets (2,397 in the functional session of run backend_9,
# 3,531 in its shift session), so the functional session routes nothing:
# the shift session routes the edits of both. The functional session
# leaves the nets that its edits changed with global-route guides and no
# wires, and lists the nets beside its edits for the shift session to
# route again. The mend session routes again only where it edits, and
# with no hold missed it passes its database on unchanged.
set eco_mode $::env(RXB_ECO_MODE)
set input  [dict get {func 5_route.odb shift 5_eco_func.odb mend 5_eco_shift.odb} $eco_mode]
set output [dict get {func 5_eco_func.odb shift 5_eco_shift.odb mend 5_eco.odb} $eco_mode]

set reroute_file $::env(RESULTS_DIR)/5_eco_func_reroute.txt
set slack_file $::env(RESULTS_DIR)/5_eco_func_slack.txt
set pin_slack_file $::env(RESULTS_DIR)/5_eco_func_pin_slack.txt

# Functional setup slack below which the shift session's hold repair
# leaves a net alone (ps). On backend_11 an HB4xp67 that the repair put
# on in3_cell_pass[1] took 190 ps with its 9.7 fF of wire and load, and
# its slew slowed the buffer behind it by about 50 ps, so a net needs
# 240 ps and a margin. The functional session lists every net below
# func_slack_limit, and a net not listed has at least that much.
set shift_setup_guard 260.0
set func_slack_limit  500.0

# Latest register clock latency that the functional session allows a
# core clock (ps, SS, extracted): the limit of 350 ps less 5 ps for the
# nets that are routed again (see rxb_trim_clock_pads)
set insertion_cap 345.0

source $::env(SCRIPTS_DIR)/load.tcl
if {$eco_mode eq "func"} {
  load_design $input 5_route.sdc
} else {
  # The shift SDC sets its port budgets against the tree's arrivals, so
  # it is read once the parasitics are.
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$input
  source $::env(PLATFORM_DIR)/setRC.tcl
}
if {$eco_mode eq "shift"} {
  # The nets that the functional edits changed have no wires, so
  # extraction leaves them out. On backend_9 their global-route estimate
  # stood after the SPEF was read, but on backend_12 the SPEF read took
  # it off: net22445 had 29.6 fF of estimated wire before and none after.
  # The slew repair ahead of the route therefore estimates again.
  if {![grt::have_routes]} {
    utl::error FLW 963 "eco shift: $input has no global-route guides"
  }
  estimate_parasitics -global_routing
}
source $::env(RXB_FLOW)/cts_repair.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ======================================================================
# Extracted slack
# ======================================================================

# Extraction orders every wire of the session's database again, which
# drops the router's patch rectangles and leaves the wires in a form that
# the detailed router reads back wrongly: kept wires then break the rules
# all over the block. Each database is therefore extracted by a session
# of its own, and this one reads the SPEF alone. The kit has one set of
# extraction rules, so every corner reads the same file.
proc rxb_eco_extract {database name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit << [join [list \
    [list read_db $::env(RESULTS_DIR)/$database] \
    [list define_process_corner -ext_model_index 0 X] \
    [list extract_parasitics -ext_model_file $::env(RCX_RULES)] \
    [list write_spef $spef]] \n] 2>@1
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

rxb_eco_extract $input [file rootname $input]
if {$eco_mode ne "func"} {
  set ::clock_tree_built 1
  read_sdc $::env(RXB_ROOT)/constraints/rxb_shift.sdc
  set_propagated_clock [all_clocks]
}
rxb_report_slack "eco $eco_mode: before"

# The latest register clock pin of a core clock and its latency, SRAM
# clock pins left out, as the clock figures leave them
proc rxb_latest_register {clock} {
  set latest NULL
  set worst -1e9
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    if {$arrival > $worst} {
      set worst $arrival
      set latest $iterm
    }
  }
  list $latest $worst
}

# The nets that the functional session changed or listed and its
# functional slack lists (eco_slack.tcl). A list that cannot be read
# stops the shift session.
source $::env(RXB_FLOW)/eco_slack.tcl
set func_reroute {}
if {$eco_mode eq "shift"} {
  if {![file exists $reroute_file]} {
    utl::error FLW 964 "eco shift: no list of nets from the functional session ($reroute_file)"
  }
  set func_reroute [split [string trim [read [set f [open $reroute_file]]]] \n]
  close $f
  utl::report "eco shift: [llength $func_reroute] nets listed by the functional session"
  set func_slack [rxb_read_slack_list $slack_file]
  set ::func_pin_slack [rxb_read_slack_list $pin_slack_file]
  utl::report "eco shift: [dict size $func_slack] nets and [dict size $::func_pin_slack] pins below $func_slack_limit ps of functional setup slack"
}

# With no slack missed and nothing left to route, the database passes on
# unchanged.
# The mend session acts below 2 ps of hold slack: on backend_14 the shift
# session's extraction and sign-off's differed by at most 0.7 ps.
set missed 0
set hold_floor [dict get {func 0.0 shift 0.0 mend 2.0} $eco_mode]
foreach {scene side} {WC max WC min TC min BC min} {
  set floor [expr {$side eq "min" ? $hold_floor : 0.0}]
  if {[sta::worst_slack -$side -scene $scene] < $floor} { set missed 1 }
}
if {$eco_mode eq "func"} {
  foreach clock {clk_n clk_s} {
    set latency [lindex [rxb_latest_register $clock] 1]
    utl::report [format "eco func: before: %s latest register %.1f ps" $clock $latency]
    if {$latency > $insertion_cap} { set missed 1 }
  }
}
if {!$missed && ![llength $func_reroute]} {
  file copy -force $::env(RESULTS_DIR)/$input $::env(RESULTS_DIR)/$output
  if {$eco_mode eq "func"} {
    close [open $reroute_file w]
  }
  utl::report "eco $eco_mode: no slack missed, $input passed on"
  exit
}

# The mend session times its input in functional mode for the budgets of
# its mends.
if {$eco_mode eq "mend"} {
  rxb_func_slack_of $input $::env(RESULTS_DIR)/[file rootname $input].spef \
    $::env(RESULTS_DIR)/5_eco_mend_func_slack.txt $::env(RESULTS_DIR)/5_eco_mend_func_pin_slack.txt \
    $func_slack_limit
  set ::func_pin_slack [rxb_read_slack_list $::env(RESULTS_DIR)/5_eco_mend_func_pin_slack.txt]
  utl::report "eco mend: [dict size $::func_pin_slack] pins below $func_slack_limit ps of functional setup slack"
}

# ======================================================================
# Edits
# ======================================================================

# Master, place and status of every cell, and the pins of every signal
# net, against which the edits are found
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

proc rxb_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [rxb_net_pins $net]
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
# (RSZ-0064, the bank write-data inputs in the trial on backend_2), and in
# the shift session every endpoint behind a guarded net. Each gets delay
# cells ahead of its pin, one at a time, until its hold slack reaches the
# target or the setup budget of the pin is spent. An output port is
# mended ahead of the buffer that drives it alone.
# ----------------------------------------------------------------------

# Worst delay at SS of a delay cell that drives one nearby pin, with its
# wire and the slack it takes through the slew at that pin (ps). The
# Liberty tables give 35 to 85 ps at 1.5 fF. Once a cell has been
# measured in the session, the largest cost measured stands instead.
set ::rxb_mend_cost {HB1xp67_ASAP7_75t_R 50 HB2xp67_ASAP7_75t_R 70 HB3xp67_ASAP7_75t_R 90 HB4xp67_ASAP7_75t_R 115}
set ::rxb_mend_measured [dict create]
# Cost of the session's delay cells at each mended pin (ps)
set ::rxb_mend_spent [dict create]

# The pin to mend for an endpoint, or an empty string
proc rxb_mend_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin ne "" && ![$pin is_top_level_port]} {
    return $pin
  }
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return "" }
  set net [$bterm getNet]
  if {[llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} { return "" }
  set driver [rxb_net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
  set input [$driver findITerm A]
  if {$input eq "NULL"} { return "" }
  return [sta::find_pin [string map {\\ ""} "[$driver getName]/A"]]
}

proc rxb_mend_hold {count target} {
  set delay_cells [lmap name $::env(HOLD_DELAY_CELLS) { string cat */ $name }]
  unset_dont_use $delay_cells
  set mended 0
  set added 0
  # Path ends go stale once timing updates, so names and slacks are
  # taken first.
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -slack_max $target] {
    lappend ends [list [get_full_name [[$path vertex] pin]] [expr {[$path slack] * 1e12}]]
  }
  set ends [lrange [lsort -real -index 1 $ends] 0 [expr {$count - 1}]]
  foreach end $ends {
    lassign $end name slack
    set pin [rxb_mend_pin $name]
    if {$pin eq ""} {
      utl::report "eco: hold [format %.1f $slack] ps at $name left, no pin to mend"
      continue
    }
    # The budget is the smaller of the session's setup slack at the pin
    # and, in the shift-mode sessions, the functional slack that the list
    # gives for the pin, less what the cells take: those of this call and
    # of the session's earlier calls at the same pin.
    set key [get_full_name $pin]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup]} { set setup 1e6 }
    set budget $setup
    if {[info exists ::func_pin_slack]} {
      set functional $::func_slack_limit
      if {[dict exists $::func_pin_slack $key]} {
        set functional [dict get $::func_pin_slack $key]
      }
      if {[dict exists $::rxb_mend_spent $key]} {
        set functional [expr {$functional - [dict get $::rxb_mend_spent $key]}]
      }
      set budget [expr {min($budget, $functional)}]
    }
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack]} { set slack $target }
    set cells 0
    while {$slack < $target && $cells < 4} {
      # The smallest cell for a small miss, the others by size while the
      # budget keeps 10 ps
      set choice ""
      foreach {cell cost} $::rxb_mend_cost {
        if {[dict exists $::rxb_mend_measured $cell]} {
          set cost [dict get $::rxb_mend_measured $cell]
        }
        if {$budget - $cost < 10} break
        set choice $cell
        if {$cost > 2 * ($target - $slack)} break
      }
      if {$choice eq ""} break
      set before $setup
      insert_buffer -load_pins $pin -buffer_cell $choice \
        -buffer_name rxb_hold_mend_$added -net_name rxb_hold_mend_$added
      incr added
      incr cells
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup]} { set setup 1e6 }
      if {$before < 1e5} {
        set cost [expr {max(0.0, $before - $setup)}]
        if {![dict exists $::rxb_mend_measured $choice] || $cost > [dict get $::rxb_mend_measured $choice]} {
          dict set ::rxb_mend_measured $choice $cost
        }
      } else {
        set cost [dict get $::rxb_mend_cost $choice]
      }
      set budget [expr {$budget - $cost}]
      set spent $cost
      if {[dict exists $::rxb_mend_spent $key]} {
        set spent [expr {$spent + [dict get $::rxb_mend_spent $key]}]
      }
      dict set ::rxb_mend_spent $key $spent
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack]} { set slack $target }
    }
    if {$cells > 0} { incr mended }
    if {$slack < 0} {
      utl::report [format "eco: hold %.1f ps at %s left after %d cells, budget %.1f ps" \
        $slack [get_full_name $pin] $cells $budget]
    }
  }
  set_dont_use $delay_cells
  utl::report "eco: $mended hold endpoints mended with $added delay cells"
  return $added
}

# ----------------------------------------------------------------------
# Clock insertion: the balance (clock_balance.tcl) pads each branch to
# the latest median on placement parasitics, and routed leaf wires make
# some gated leaves later than it saw. On backend_9's final database the
# latest clk_s register read 350.1 ps at SS against the limit of 350, in
# the prefetch and write-stage leaves of cells 2_0 and 4_0, 30 ps above
# the clock's median, where the tree stage had read them 15 ps above it.
# While the latest register of a core clock is later than the cap on the
# extracted parasitics, the delay buffer of the balance nearest to it on
# its clock path is taken out, which makes every register below that
# buffer one delay step earlier. The repair that follows mends the hold
# and setup that this moves.
# ----------------------------------------------------------------------
proc rxb_trim_clock_pads {cap} {
  set block [ord::get_db_block]
  # The buffers are chosen on the timing of the routed database, each
  # taken as making the registers below it earlier by its own delay, and
  # taken out together afterwards: the timer cannot estimate a merged
  # net until the global router has routed it again (GRT-0703).
  set chosen [dict create]
  foreach clock {clk_n clk_s} {
    set late {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || abs($arrival) > 1e6 || $arrival <= $cap} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      lappend late [list $iterm $arrival]
    }
    set left 0
    foreach entry [lsort -real -decreasing -index 1 $late] {
      lassign $entry iterm latency
      # Delay buffers on the register's clock path, nearest first
      set pads {}
      set net [$iterm getNet]
      for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [rxb_net_driver $net]
        if {$driver eq "NULL"} break
        if {[string match rxb_clock_pad_* [$driver getName]]} {
          lappend pads $driver
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
          set net [[$driver findITerm CLK] getNet]
        } else {
          set net [rxb_input_net $driver]
        }
      }
      set predicted $latency
      foreach pad $pads {
        if {[dict exists $chosen [$pad getName]]} {
          set predicted [expr {$predicted - [dict get $chosen [$pad getName]]}]
        }
      }
      foreach pad $pads {
        if {$predicted <= $cap} break
        set name [$pad getName]
        if {[dict exists $chosen $name]} continue
        set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
        dict set chosen $name $delay
        set predicted [expr {$predicted - $delay}]
        utl::report [format "eco: %s register %s/%s at %.1f ps, delay buffer %s (%.1f ps) to go" $clock \
          [[$iterm getInst] getName] [[$iterm getMTerm] getName] $latency $name $delay]
      }
      if {$predicted > $cap} { incr left }
    }
    utl::report "eco: $clock: [llength $late] registers later than $cap ps, $left of them with no delay buffer left to take"
  }

  # Each buffer's loads go onto its input net
  dict for {name delay} $chosen {
    set inst   [$block findInst $name]
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} { lappend loads $iterm }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  # The merged nets are routed again globally before the timer reads
  # them. Each pad stood at the place of the buffer that it fed, so the
  # merged net keeps the pad's input wire; est::estimate_parasitic_net on
  # such a net crashed the session (computeAverageCutResistance).
  global_route -end_incremental -allow_congestion
  global_route -start_incremental
  foreach clock {clk_n clk_s} {
    lassign [rxb_latest_register $clock] iterm latency
    utl::report [format "eco: %s latest register at %.1f ps after %d delay buffers taken out" $clock $latency [dict size $chosen]]
  }
}

# scan_mode buffering and the shift-mode balance are made before routing
# (cts_post.tcl, route_pre_grt.tcl).
if {$eco_mode eq "func"} {
  rxb_trim_clock_pads $insertion_cap
  rxb_split_clock_leaves 60

  # Slew and capacitance on the extracted parasitics: sign-off read 358
  # slew misses at SS on routed nets of weak drivers (run backend_2).
  repair_design -slew_margin 10 -cap_margin 10 -verbose

  # On backend_7 setup repair reached +0.02 ps in the session, and the
  # rerouted nets read -0.4 ps on extraction afterwards. Setup is repaired
  # to a margin of 5 ps here.
  set ::env(SETUP_SLACK_MARGIN) 5
  rxb_repair_setup_hold
} elseif {$eco_mode eq "shift"} {
  # Shift mode misses hold on paths that functional mode does not time
  # or times against another clock: scan inputs and scan_en, functional
  # inputs into the intake registers, and crossings between the clk_apb
  # and core trees. Most have ample functional setup slack, but not all,
  # so the nets that the functional session listed are kept out of the
  # repair.
  set guarded {}
  dict for {name slack} $func_slack {
    if {$slack >= $shift_setup_guard} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 968 "eco shift: listed net $name not in the database"
    }
    $net setDoNotTouch 1
    lappend guarded $net
  }
  utl::report "eco shift: [llength $guarded] nets guarded for functional setup"
  set delay_cells [lmap name $::env(HOLD_DELAY_CELLS) { string cat */ $name }]
  unset_dont_use $delay_cells
  repair_timing_helper -hold
  set_dont_use $delay_cells

  # Every guarded net still ends on the pins it had, or the guard failed.
  # The endpoints left are mended below, within the functional slack of
  # each pin's net.
  set moved 0
  foreach net $guarded {
    $net setDoNotTouch 0
    set name [$net getName]
    if {[rxb_net_pins $net] ne [dict get $pins_before $name]} {
      utl::report "eco shift: guarded net $name changed by the hold repair"
      incr moved
    }
  }
  if {$moved > 0} {
    utl::error FLW 967 "eco shift: $moved nets guarded for functional setup were changed"
  }
}
# The shift session mends to 10 ps on estimates: between the session and
# sign-off, apb_prdata[17] lost 5 ps of shift hold on backend_11 and
# u_intake0.pin_pass[1] 3.2 ps on backend_14. The mend session mends to
# 5 ps on the extraction of the routed database.
set mend_target [dict get {func 0.0 shift 10.0 mend 5.0} $eco_mode]
set mend_cells [rxb_mend_hold [dict get {func 40 shift 400 mend 400} $eco_mode] $mend_target]
# A mend session that could add no cell within the budgets passes its
# database on unchanged, and sign-off reads what is left.
if {$eco_mode eq "mend" && $mend_cells == 0} {
  file copy -force $::env(RESULTS_DIR)/$input $::env(RESULTS_DIR)/$output
  utl::report "eco mend: no delay cell added, $input passed on"
  exit
}
if {$eco_mode eq "func"} {
  rxb_write_func_slack $slack_file $pin_slack_file $func_slack_limit
}

# ----------------------------------------------------------------------
# Slew of both sessions' edits: repair_design runs again ahead of the
# route, on global-route estimates. Neither session times a new net with
# a wire: the functional repair times its buffers' nets with none
# (EST-0027), and the SPEF read above takes the estimate off every net
# left without wires. On backend_12 the functional repair put a BUFx16f
# ahead of 60 loads of a net at 294 ps (SS), and the new 165 um net read
# 332.6 ps at SS and 344.5 ps at FF in sign-off against an estimate of
# 253.8 ps. On that run's final database, 99% of the nets with an
# extracted load slew over 200 ps read at most 1.43 times their estimate
# (1.51 at worst), so the margin is 30% (224 ps). The guarded nets are
# repaired as well, because sign-off holds every net to the slew limit.
# ----------------------------------------------------------------------
if {$eco_mode eq "shift"} {
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental

  # Delay cells and their nets are held: at this margin the repair
  # swapped eight HB4xp67 hold cells for BUFx2 on backend_12's shift
  # database, which took their hold delay away.
  set delay_cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(HOLD_DELAY_CELLS)} continue
    lappend delay_cells $inst [[$inst findITerm Y] getNet]
  }
  foreach {inst net} $delay_cells {
    $inst setDoNotTouch 1
    if {$net ne "NULL"} { $net setDoNotTouch 1 }
  }
  repair_design -slew_margin 30 -cap_margin 10 -verbose
  foreach {inst net} $delay_cells {
    $inst setDoNotTouch 0
    if {$net ne "NULL"} { $net setDoNotTouch 0 }
  }

  # The slew buffers speed up the paths that they split, and some of
  # those end on shift-mode hold: on backend_14 a BUFx4f that split the
  # 26.5 fF net of in3_cell_data[90] took its hold at
  # u_intake3.pin_data[90] from +11.4 ps to -18.5 ps at FF after the
  # mends. The endpoints are mended again on the new estimates.
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
  rxb_mend_hold 400 $mend_target
}

# Cells that kept their master and place are locked, so that only new
# and resized cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst isFixed]} continue
  lassign [dict get $before $name] master location status
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst $status
}
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}
check_placement

# ======================================================================
# Rerouting
# ======================================================================

# Nets to reroute: those whose pins changed (new, removed and swapped
# pins, split and merged nets) and those on new, resized or moved cells
set reroute [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [rxb_net_pins $net]} {
    dict set reroute $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set reroute [$net getName] $net
  }
}
utl::report "eco $eco_mode: [dict size $reroute] nets changed by the edits"

# The incremental route guides the nets that the edits dirtied and strips
# their wires. Every other net keeps its guides and wires.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $reroute [$net getName]]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  dict set reroute [$net getName] $net
}

# A kept wire on a cell beside an edit can leave its pin with no access
# point inside the router's window (DRT-1231, on scan-enable pins of flops
# next to new delay cells in run backend_8), and each such stop costs a
# whole route again. The signal nets of every cell in the same row within
# 0.6 um (about eleven placement sites) of a new, resized or moved cell are therefore
# rerouted too, on their old guides. Clock nets keep their wires.
proc rxb_neighbour_nets {block before margin} {
  set margin [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set rows [dict create]
  set edits {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box xMax] $inst]
    dict lappend rows [$box yMin] $entry
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    }
    lappend edits [list [$box yMin] [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
  }
  set nets [dict create]
  set cells 0
  foreach edit $edits {
    lassign $edit y lo hi
    if {![dict exists $rows $y]} continue
    foreach entry [dict get $rows $y] {
      lassign $entry xl xh inst
      if {$xh < $lo || $xl > $hi} continue
      incr cells
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        dict set nets [$net getName] $net
      }
    }
  }
  utl::report "eco: [llength $edits] edited cells, $cells cells beside them (with themselves), [dict size $nets] signal nets"
  return $nets
}
set changed [dict size $reroute]
dict for {name net} [rxb_neighbour_nets $block $before 0.6] {
  if {![dict exists $reroute $name]} {
    dict set reroute $name $net
  }
}

# The functional session ends here. The changed nets lose their wires,
# so that the shift session's extraction does not read wires that no
# longer match their pins, and every net to route again is listed. The
# nets beside the edits keep their wires until the route.
if {$eco_mode eq "func"} {
  set index 0
  set f [open $reroute_file w]
  dict for {name net} $reroute {
    if {$index < $changed} {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts $f $name
    incr index
  }
  close $f
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/$output
  utl::report "eco func: $changed changed nets left to route, [dict size $reroute] nets listed for the shift session's route"
  exit
}

# The functional session's nets join this session's
set missing 0
foreach name $func_reroute {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    incr missing
    continue
  }
  dict set reroute $name $net
}
utl::report "eco $eco_mode: [llength $func_reroute] nets of the functional session added, $missing of them no longer in the database"

# The scan-enable pin of the scan flops is a bar on M2 about 1 um long
# with its access points at one end. A kept wire that meets the bar at its
# other end leaves the pin with no access point in a router window that
# holds only that end, and the router stops there (DRT-1231, twice on
# u_buffer3.g_prefetch[2].u_prefetch.g_entry[0].data_reg[15]/SE in the
# second pass, runs backend_8 and backend_9). The scan-enable nets are few
# (one for each leaf of the scan_en tree), so every one of them is routed
# again.
set scan_enable 0
foreach inst [$block getInsts] {
  if {![string match {SDF[HL]x*} [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL"} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || [dict exists $reroute [$net getName]]} continue
  dict set reroute [$net getName] $net
  incr scan_enable
}
utl::report "eco: $scan_enable scan-enable nets added"

# Pins whose access the router lost in an earlier try of this session
# (see below): the nets of their cells are routed again as well.
set noaccess_file $::env(RESULTS_DIR)/[dict get {shift 5_eco_noaccess.txt mend 5_eco_mend_noaccess.txt} $eco_mode]
set noaccess {}
if {[file exists $noaccess_file]} {
  set noaccess [split [string trim [read [set f [open $noaccess_file]]]] \n]
  close $f
}
foreach pin $noaccess {
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 962 "eco: no cell for pin $pin"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set reroute [$net getName] $net
  }
  utl::report "eco: no access to $pin in an earlier try, nets of [$inst getName] rerouted"
}

dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::report "eco $eco_mode: [dict size $reroute] nets to reroute"

# The detailed router scales with threads, as in the routing stage
if {[info exists ::env(RXB_ECO_CORES)]} {
  set_thread_count $::env(RXB_ECO_CORES)
}

# Nets with wires are kept as they are through the first passes, so the
# router routes only the nets without. The router's stock schedule is
# used: a schedule of one incremental pass and then its DRC passes, run
# one pass at a time, left 855 markers that no DRC pass took up (run
# backend_8). A pin whose access the kept wires block stops the router
# with DRT-1231. Routing again in the same session after that stop left
# markers that no pass took up (855 in backend_8, 5,747 in backend_9), so
# the session writes the pin to the list above and fails, and make runs
# the session again from its input.
set failed [catch {
  tee -variable drt_log [list detailed_route \
    -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
} message]
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $drt_log]
  if {$message eq "DRT-1231" && [llength $pins]} {
    set f [open $noaccess_file a]
    foreach {line pin} $pins {
      puts $f $pin
      utl::report "eco: no access to $pin, listed for the next try"
    }
    close $f
  }
  error $message
}

set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 961 "eco: $violations routing violations left, see 5_eco_drc.rpt"
}
utl::report "eco: [dict size $reroute] nets rerouted without violation"

# ======================================================================
# Fill and save
# ======================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/$output

rxb_eco_extract $output [file rootname $output]
rxb_report_slack "eco $eco_mode: after"
