# ======================================================================
# holdbuf_over_budget.tcl
# Repair cells of every class, over the area budget
# ======================================================================

# Run as: openroad -no_init -no_splash -exit -threads 4 holdbuf_over_budget.tcl
# with CASE_IN (a database with a clock tree) and CASE_OUT. Up to 1,000
# BUFx24 cells a class, named hold_case_*, go in front of SRAM inputs, scan
# inputs, loads of input ports and capture pins of clk_n to clk_s paths:
# about 1,300 um2, over 9% of the block's standard-cell area with them.
# hold_buffers.tcl must fail the total and find each class.

set per_class 1000
set buffer    BUFx24_ASAP7_75t_R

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
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Pins of each class
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {![string match *clk [get_full_name $pin]]} {
        lappend macro_pins [get_full_name $pin]
      }
    }
  }
}

set scan_pins [lmap pin [get_pins -hierarchical */SI] {get_full_name $pin}]

set io_pins {}
foreach port [get_ports {in*_cell_* out*_credit* apb_p*}] {
  foreach load [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == input"] {
    lappend io_pins [get_full_name $load]
  }
}

set cross_pins {}
foreach path_end [find_timing_paths -path_delay min -from [get_clocks clk_n] -to [get_clocks clk_s] \
                    -group_path_count [expr {2 * $per_class}] -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_full_name [$path_end pin]]
  if {[string match */SI $pin]} {
    continue
  }
  lappend cross_pins $pin
}

# Cells, one per pin; each pin is used once
set used [dict create]
set count 0
foreach {class pins} [list macro $macro_pins scan $scan_pins io $io_pins cross $cross_pins] {
  set placed 0
  foreach pin $pins {
    if {$placed >= $per_class} {
      break
    }
    if {[dict exists $used $pin]} {
      continue
    }
    dict set used $pin 1
    insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] \
      -buffer_name hold_case_${class}_$placed -net_name hold_case_net_${class}_$placed
    incr placed
    incr count
  }
  puts "holdbuf case: $placed cells at $class pins"
}
puts "holdbuf case: $count cells of $buffer"

write_db $env(CASE_OUT)
