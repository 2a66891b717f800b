# ----------------------------------------------------------------------
# pdn.tcl
# Power grid: rails, M5/M6/M7 straps, M8/M9 mesh
# ----------------------------------------------------------------------

# Static drop estimate, TT at 0.70 V (3% is 21 mV per rail)
#
#   Load: 8 banks at 5 mW and 4 descriptor memories at 1 mW (44 mW) plus
#   about 76 mW of logic, 120 mW or 171 mA over a core of about
#   33,600 um2, so 5.1 uA/um2 on average. A bank alone draws 7.1 mA over
#   1,404 um2, the same density. Each drop below is j * r * pitch^2 / 8,
#   for a strap that collects the current of its own pitch and is fed
#   from both ends by the layer above, at that layer's pitch.
#
#   Layer   Direction  Width  Pitch  r (ohm/um)  Fed at  Drop
#   M1, M2  rails      0.018  0.54   28          5.4     0.1 mV
#   M5      vertical   0.12   5.4    3.9         10.8    1.6 mV
#   M6      horizontal 0.288  10.8   1.3         10.8    1.1 mV
#   M7      vertical   0.544  10.8   0.74        23.0    2.7 mV
#   M8      horizontal 1.6    23.0   0.42        30.2    5.5 mV
#   M9      vertical   1.6    30.2   block pins, fed along their length
#
#   Sum about 11 mV (1.6% of the supply) per rail before vias, which
#   leaves margin within 3%. The chip's own drop above the M9 pins comes
#   on top.

# ======================================================================
# Supplies
# ======================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Core grid
# ======================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8  -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8  -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 23.04 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 30.24 -offset 6.0

# Descriptor memories. Each draws about 3 mW from its Liberty view plus
# the 1 mW of the plan over 88 um2, some 30 times the core's mean
# density, and sign-off read its worst drop there: 3.55% on VDD at the
# memory of pipe 0 (make signoff at 00e7134, run backend_2), the cells
# beside it 2.1%. Six more M5 straps of each net, interleaved with the
# mesh's, two more M7 and two more M6 straps cross each memory, so that
# its M4 stripes reach the mesh through more vias and shorter M5 runs.
# An own drop estimate of the grid alone, each memory at 4 mW and each
# bank at 8 mW, read 24.1 mV at the memory with the plain grid and
# 11.4 mV with these straps (run grid_trials_1). The straps run
# the core's full height or width, as the core grid's do.
set core_box [[ord::get_db_block] getCoreArea]
set dbu      [[ord::get_db_block] getDefUnits]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x28"} continue
  set box [$inst getBBox]
  set x0  [expr {double([$box xMin] - [$core_box xMin]) / $dbu}]
  set y0  [expr {double([$box yMin] - [$core_box yMin]) / $dbu}]
  foreach shift {1.35 4.05} {
    set offset [expr {floor(($x0 - 0.3 - $shift) / 5.4) * 5.4 + 0.3 + $shift}]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
      -offset $offset -number_of_straps 3
  }
  set offset [expr {floor(($x0 - 3.0 - 5.4) / 10.8) * 10.8 + 3.0 + 5.4}]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 \
    -offset $offset -number_of_straps 2
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 \
    -offset [expr {$y0 + 0.6}] -number_of_straps 2
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 and V8 arrays break the deck's cut spacing, so the
# cut pitch is given. The sparse M7 straps only join M6 to M8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ======================================================================
# Macro grids
# ======================================================================

# The banks' and descriptor memories' supply pins are M4 stripes across
# the macro; the core M5 straps pass over them and drop vias on each.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_64x28} -orient {R0 R180 MX MY} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
