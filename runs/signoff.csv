name,figure,value
match_resolve,bench_cycles,33488
match_resolve,bench_latency_cycles,10
match_resolve,bench_lookups_per_cycle,1
match_resolve,bench_window_end_ns,28733
match_resolve,bench_window_start_ns,25177
match_resolve,cell_area_um2,2174.69
match_resolve,core_area_um2,85631.5
match_resolve,die_area_um2,85631.5
match_resolve,excepted_endpoints,2392
match_resolve,exceptions,32
match_resolve,hold_slack_ns,0.013252
match_resolve,max_delays_ns,10.889
match_resolve,period_ns,0.889
match_resolve,power_mw,52.6731
match_resolve,setup_slack_ns,0.011456
match_resolve,synth_cells,14645
match_resolve,timed_endpoints,8457
match_resolve,wire_length_um,373794
table_group,bench_cycles,33488
table_group,bench_latency_cycles,10
table_group,bench_lookups_per_cycle,1
table_group,bench_window_end_ns,28733
table_group,bench_window_start_ns,25177
table_group,cell_area_um2,3059.73
table_group,core_area_um2,16512.5
table_group,die_area_um2,16512.5
table_group,excepted_endpoints,0
table_group,exceptions,4
table_group,hold_slack_ns,0.009139
table_group,period_ns,0.889
table_group,power_mw,11.1389
table_group,setup_slack_ns,0.010898
table_group,synth_cells,18268
table_group,timed_endpoints,13244
table_group,wire_length_um,238203
