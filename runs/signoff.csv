name,figure,value
checkpoint_alias,bench_bundles_per_kcycle,1000
checkpoint_alias,bench_cycles,2953
checkpoint_alias,bench_drains_per_kcycle,1000
checkpoint_alias,bench_false_match_latency_max_cycles,5
checkpoint_alias,bench_fwd_latency_max_cycles,5
checkpoint_alias,bench_memops_per_kcycle,1000
checkpoint_alias,bench_trap_latency_max_cycles,4
checkpoint_alias,cell_area_um2,8077.26
checkpoint_alias,core_area_um2,26244
checkpoint_alias,die_area_um2,26948.5
checkpoint_alias,excepted_endpoints,11118
checkpoint_alias,exceptions,12
checkpoint_alias,hold_slack_ns,0.015513
checkpoint_alias,max_delays_ns,11.111
checkpoint_alias,period_ns,1.111
checkpoint_alias,power_mw,95.4847
checkpoint_alias,setup_slack_ns,0.100747
checkpoint_alias,synth_cells,41198
checkpoint_alias,timed_endpoints,45504
checkpoint_alias,wire_length_um,444139
