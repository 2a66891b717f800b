name,figure,value
rxb,bench_credit_latency_cycles,3
rxb,bench_cycles,3657
rxb,bench_latency_cycles,7
rxb,bench_throughput_gbps,544
rxb,cell_area_um2,12284.9
rxb,core_area_um2,42415.9
rxb,die_area_um2,44649.8
rxb,excepted_endpoints,1118
rxb,exceptions,13
rxb,hold_slack_ns,7.3e-05
rxb,max_delays_ns,0.941
rxb,period_ns,0.941
rxb,power_mw,112.303
rxb,setup_slack_ns,0.001411
rxb,synth_cells,73626
rxb,timed_endpoints,75148
rxb,wire_length_um,767793
