# ======================================================================
# clocks_late_leaf.tcl
# One clk_n register clocked late, over the skew limit
# ======================================================================

# Run as: openroad -no_init -no_splash -exit -threads 4 clocks_late_leaf.tcl
# with CASE_IN (a database with a clock tree) and CASE_OUT. Six HB4 delay
# cells in front of one register's clock pin put it well over 80 ps behind
# the others at every corner, so clock_figures.tcl must fail clk_n skew.

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz \
                     OA_${vt}_FF_nldm_211120.lib.gz SIMPLE_${vt}_FF_nldm_211120.lib.gz \
                     SEQ_${vt}_FF_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x28.lib
read_db $env(CASE_IN)
read_sdc $env(RXB_ROOT)/constraints/rxb_func.sdc

# First flip-flop of clk_n
set target ""
foreach pin [all_registers -clock clk_n -clock_pins] {
  if {[string match DFF* [get_property [get_cells -of_objects $pin] ref_name]] ||
      [string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set target $pin
    break
  }
}
if {$target eq ""} {
  error "no clk_n flip-flop found"
}

# Delay chain
set name [get_full_name $target]
for {set stage 0} {$stage < 6} {incr stage} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [get_pins $name] \
    -buffer_name late_leaf_$stage -net_name late_leaf_net_$stage
}
puts "late leaf: $name behind 6 HB4xp67 cells"

write_db $env(CASE_OUT)
