# ----------------------------------------------------------------------
# rxb_func.sdc
# Functional mode constraints, ps and fF
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ======================================================================
# Clocks
# ======================================================================

create_clock -name clk_n   -period 941   [get_ports clk_n]
create_clock -name clk_s   -period 941   [get_ports clk_s]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]

set_clock_uncertainty -setup 28 [get_clocks {clk_n clk_s clk_apb}]
set_clock_uncertainty -hold  8  [get_clocks {clk_n clk_s clk_apb}]

# North-south paths carry the 30 ps pin offset on top
set_clock_uncertainty -setup 58 -from [get_clocks clk_n] -to [get_clocks clk_s]
set_clock_uncertainty -setup 58 -from [get_clocks clk_s] -to [get_clocks clk_n]
set_clock_uncertainty -hold  38 -from [get_clocks clk_n] -to [get_clocks clk_s]
set_clock_uncertainty -hold  38 -from [get_clocks clk_s] -to [get_clocks clk_n]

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

# Functional mode: every rxb_clock_mux passes its functional clock.
set_case_analysis 0 [get_ports scan_mode]

# Functional mode: clock gates follow their functional enables and scan
# flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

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
# clk_n: pipes 0 and 1
# ======================================================================

# Cell in
set_input_delay  {*}[at_mean_arrival clk_n] -max 380 [get_ports {in0_cell_* in1_cell_*}]
set_input_delay  {*}[at_mean_arrival clk_n] -min 60  [get_ports {in0_cell_* in1_cell_*}]

# Credit out
set_output_delay {*}[at_mean_arrival clk_n] -max 470 [get_ports {in0_credit* in1_credit*}]
set_output_delay {*}[at_mean_arrival clk_n] -min 0   [get_ports {in0_credit* in1_credit*}]

# Cell out, with a 40 ps hold requirement at the receiver
set_output_delay {*}[at_mean_arrival clk_n] -max 425 [get_ports {out0_cell_* out1_cell_*}]
set_output_delay {*}[at_mean_arrival clk_n] -min -40 [get_ports {out0_cell_* out1_cell_*}]

# Credit in
set_input_delay  {*}[at_mean_arrival clk_n] -max 500 [get_ports {out0_credit* out1_credit*}]
set_input_delay  {*}[at_mean_arrival clk_n] -min 60  [get_ports {out0_credit* out1_credit*}]

# ======================================================================
# clk_s: pipes 2 and 3
# ======================================================================

# Cell in
set_input_delay  {*}[at_mean_arrival clk_s] -max 380 [get_ports {in2_cell_* in3_cell_*}]
set_input_delay  {*}[at_mean_arrival clk_s] -min 60  [get_ports {in2_cell_* in3_cell_*}]

# Credit out
set_output_delay {*}[at_mean_arrival clk_s] -max 470 [get_ports {in2_credit* in3_credit*}]
set_output_delay {*}[at_mean_arrival clk_s] -min 0   [get_ports {in2_credit* in3_credit*}]

# Cell out, with a 40 ps hold requirement at the receiver
set_output_delay {*}[at_mean_arrival clk_s] -max 425 [get_ports {out2_cell_* out3_cell_*}]
set_output_delay {*}[at_mean_arrival clk_s] -min -40 [get_ports {out2_cell_* out3_cell_*}]

# Credit in
set_input_delay  {*}[at_mean_arrival clk_s] -max 500 [get_ports {out2_credit* out3_credit*}]
set_input_delay  {*}[at_mean_arrival clk_s] -min 60  [get_ports {out2_credit* out3_credit*}]

# ======================================================================
# clk_apb: register file
# ======================================================================

set_input_delay  {*}[at_mean_arrival clk_apb] -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set_input_delay  {*}[at_mean_arrival clk_apb] -min 0    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set_output_delay {*}[at_mean_arrival clk_apb] -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_output_delay {*}[at_mean_arrival clk_apb] -min 0    [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]

# Configuration leaves clk_apb as held values behind a synchronised update
# flag, and occupancy samples return by a synchronised handshake. The bound
# of one core period keeps each word within one sampling edge of its flag.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks {clk_n clk_s}]
set_max_delay 941 -ignore_clock_latency -from [get_clocks {clk_n clk_s}] -to [get_clocks clk_apb]

# Hold has no meaning between clocks without a fixed phase; the
# synchronisers and handshakes above carry these crossings.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks {clk_n clk_s}]
set_false_path -hold -from [get_clocks {clk_n clk_s}] -to [get_clocks clk_apb]

# ======================================================================
# Resets
# ======================================================================

# Resets are asynchronous and reach only the first stages of their
# rxb_reset_sync, whose release is retimed there. One core period bounds
# the assertion; hold has no reference clock.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_north_n rst_south_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_north_n rst_south_n rst_apb_n}]

# ======================================================================
# Scan ports
# ======================================================================

# scan_en holds the chains off in this mode, yet the flops' scan inputs
# stay timed, and each scan_out follows its chain's last flop. No clock
# of this mode drives or samples these ports, so they are bounded like
# asynchronous ports; shift mode times them against scan_clk.
set_max_delay 941 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 941 -ignore_clock_latency -to   [get_ports scan_out*]

# The bound above stands in for setup; hold has no reference clock.
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to   [get_ports scan_out*]
