# ----------------------------------------------------------------------
# pins.tcl
# Pin placement by interface
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set middle [expr {($die_x0 + $die_x1) / 2}]

set pin_length 0.5
set corner_gap 4.0
set clock_gap  6.0

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    # Sorted by name: the port handles themselves sort by address, which
    # changes from one session to the next
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  }
  return $names
}

# Pins spread evenly from start to end along one edge, alternating
# between the two layers.
proc place_row {names edge layers start end} {
  global die_x0 die_y0 die_x1 die_y1 pin_length
  set count [llength $names]
  if {$count == 0} return
  set step [expr {($end - $start) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set along [expr {$start + ($index + 0.5) * $step}]
    switch $edge {
      north { set location [list $along $die_y1]; set size [list $width $pin_length] }
      south { set location [list $along $die_y0]; set size [list $width $pin_length] }
      west  { set location [list $die_x0 $along]; set size [list $pin_length $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# ======================================================================
# Pipe pins, north and south edges
# ======================================================================

# A pipe's intake pins lie over its own bank pair, where its intake
# registers and buffer logic sit. Its delivery pins take the stretch
# between the pair and the middle of the edge, next to the crossbar that
# drives them. Placed beyond the pair instead, the delivery buses of
# pipes 2 and 3 crossed their own banks, where only M6 runs east-west, and
# the global route of backend_5 overflowed there.
foreach pipe {0 1 2 3} {
  set edge [expr {$pipe < 2 ? "north" : "south"}]
  set west [expr {$pipe % 2 == 0}]

  set pair_x0 1e9
  set pair_x1 -1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    if {![regexp "u_buffer$pipe" [$inst getName]]} continue
    set box [$inst getBBox]
    set pair_x0 [expr {min($pair_x0, double([$box xMin]) / $dbu)}]
    set pair_x1 [expr {max($pair_x1, double([$box xMax]) / $dbu)}]
  }

  set intake   [port_names [list in${pipe}_cell_* in${pipe}_credit*]]
  set delivery [port_names [list out${pipe}_cell_* out${pipe}_credit*]]
  place_row $intake $edge {M5 M7} $pair_x0 $pair_x1

  if {$west} {
    place_row $delivery $edge {M5 M7} [expr {$pair_x1 + 1.0}] [expr {$middle - $clock_gap}]
  } else {
    place_row $delivery $edge {M5 M7} [expr {$middle + $clock_gap}] [expr {$pair_x0 - 1.0}]
  }
}

# ======================================================================
# Core clocks and resets
# ======================================================================

place_row {clk_n rst_north_n} north {M7 M5} [expr {$middle - 2.0}] [expr {$middle + 2.0}]
place_row {clk_s rst_south_n} south {M7 M5} [expr {$middle - 2.0}] [expr {$middle + 2.0}]

# ======================================================================
# West edge: APB, scan, clk_apb, scan_clk, rst_apb_n
# ======================================================================

# The APB pins take the north part of the edge and the scan pins the
# south part, with the two slow clocks between them.
set apb [port_names {apb_psel apb_penable apb_pwrite apb_pprot* apb_pstrb* apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr apb_irq}]
set scan [port_names {scan_en scan_mode scan_in* scan_out*}]
set west_y0 [expr {$die_y0 + $corner_gap}]
set west_y1 [expr {$die_y1 - $corner_gap}]
set split   [expr {$west_y0 + 0.36 * ($west_y1 - $west_y0)}]

place_row $scan west {M4 M6} $west_y0 [expr {$split - 2.0}]
place_row {scan_clk clk_apb rst_apb_n} west {M6 M4} [expr {$split - 2.0}] [expr {$split + 2.0}]
place_row $apb west {M4 M6} [expr {$split + 2.0}] $west_y1
