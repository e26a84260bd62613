name,figure,value
checkpoint_alias,bench_bundles_per_kcycle,1000
checkpoint_alias,bench_cycles,2953
checkpoint_alias,bench_drains_per_kcycle,1000
checkpoint_alias,bench_false_match_latency_max_cycles,5
checkpoint_alias,bench_fwd_latency_max_cycles,5
checkpoint_alias,bench_memops_per_kcycle,1000
checkpoint_alias,bench_trap_latency_max_cycles,4
checkpoint_alias,cell_area_um2,7973.2
checkpoint_alias,core_area_um2,26244
checkpoint_alias,die_area_um2,26948.5
checkpoint_alias,excepted_endpoints,11134
checkpoint_alias,exceptions,12
checkpoint_alias,hold_slack_ns,0.014614
checkpoint_alias,max_delays_ns,11.111
checkpoint_alias,period_ns,1.111
checkpoint_alias,power_mw,45.3009
checkpoint_alias,setup_slack_ns,0.078001
checkpoint_alias,synth_cells,40809
checkpoint_alias,timed_endpoints,45584
checkpoint_alias,wire_length_um,415737
checkpoint_alias_1100,bench_bundles_per_kcycle,1000
checkpoint_alias_1100,bench_cycles,2966
checkpoint_alias_1100,bench_drains_per_kcycle,1000
checkpoint_alias_1100,bench_false_match_latency_max_cycles,5
checkpoint_alias_1100,bench_fwd_latency_max_cycles,5
checkpoint_alias_1100,bench_memops_per_kcycle,1000
checkpoint_alias_1100,bench_trap_latency_max_cycles,4
checkpoint_alias_1100,cell_area_um2,8117.76
checkpoint_alias_1100,core_area_um2,26244
checkpoint_alias_1100,die_area_um2,26948.5
checkpoint_alias_1100,excepted_endpoints,11134
checkpoint_alias_1100,exceptions,12
checkpoint_alias_1100,hold_slack_ns,0.009749
checkpoint_alias_1100,max_delays_ns,10.909
checkpoint_alias_1100,period_ns,0.909
checkpoint_alias_1100,power_mw,55.55
checkpoint_alias_1100,setup_slack_ns,0.025345
checkpoint_alias_1100,synth_cells,41633
checkpoint_alias_1100,timed_endpoints,45584
checkpoint_alias_1100,wire_length_um,475857
