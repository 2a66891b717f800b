name,figure,value
rxb,bench_credit_latency_cycles,3
rxb,bench_cycles,3657
rxb,bench_held_port_cycles,6
rxb,bench_held_port_order_faults,0
rxb,bench_held_port_over,0
rxb,bench_latency_cycles,6
rxb,bench_lone_latency_cycles,6
rxb,bench_mixed_latency_cycles,4
rxb,bench_mixed_latency_over,0
rxb,bench_reset_closing_lost,0
rxb,bench_reset_config_most_cells,16
rxb,bench_reset_config_wrong_states,0
rxb,bench_reset_grant_lost_behind,0
rxb,bench_reset_grant_lost_start,0
rxb,bench_stream_cells_per_1000,1000
rxb,bench_stream_mixed_cells_per_2000,2000
rxb,bench_throughput_gbps,544
rxb,cell_area_um2,12739.8
rxb,core_area_um2,42415.9
rxb,die_area_um2,44649.8
rxb,excepted_endpoints,1118
rxb,exceptions,13
rxb,hold_slack_ns,0.004735
rxb,max_delays_ns,0.941
rxb,period_ns,0.941
rxb,power_mw,113.266
rxb,setup_slack_ns,0.000634
rxb,synth_cells,77796
rxb,timed_endpoints,76163
rxb,wire_length_um,788608
