# ----------------------------------------------------------------------
# rxb_shift.sdc
# Scan shift mode constraints, ps and fF
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ======================================================================
# Clocks
# ======================================================================

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# Each root (clk_n, clk_s, clk_apb) passes one rxb_clock_mux, an AO22
# select that scan_mode steers. The clocks are defined at the ports and
# reach the registers through these muxes.
set clock_muxes [get_cells -hierarchical -filter "ref_name =~ AO22*" *u_clock_mux_*]
if {[llength $clock_muxes] != 3} {
  error "[llength $clock_muxes] clock muxes found where 3 are expected"
}

# ======================================================================
# Mode
# ======================================================================

# Shift mode: every rxb_clock_mux passes scan_clk, and the synchronised
# resets are held inactive. scan_en stays free, so that both shift and
# capture paths behind the clock gates are timed.
set_case_analysis 1 [get_ports scan_mode]

# ======================================================================
# Drivers, loads and derates
# ======================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAM views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# ======================================================================
# scan_clk: every port
# ======================================================================

set_input_delay  {*}[at_mean_arrival scan_clk] -max 4000 [all_inputs -no_clocks]
set_input_delay  {*}[at_mean_arrival scan_clk] -min 0    [all_inputs -no_clocks]
set_output_delay {*}[at_mean_arrival scan_clk] -max 4000 [all_outputs]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0    [all_outputs]
