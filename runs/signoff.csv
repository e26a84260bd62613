name,figure,value
checkpoint_alias,bench_bundles_per_kcycle,1000
checkpoint_alias,bench_cycles,2953
checkpoint_alias,bench_drains_per_kcycle,1000
checkpoint_alias,bench_false_match_latency_max_cycles,5
checkpoint_alias,bench_fwd_latency_max_cycles,5
checkpoint_alias,bench_memops_per_kcycle,1000
checkpoint_alias,bench_trap_latency_max_cycles,4
checkpoint_alias,cell_area_um2,8168.91
checkpoint_alias,core_area_um2,26244
checkpoint_alias,die_area_um2,26948.5
checkpoint_alias,excepted_endpoints,11134
checkpoint_alias,exceptions,12
checkpoint_alias,hold_slack_ns,0.011852
checkpoint_alias,max_delays_ns,11.111
checkpoint_alias,period_ns,1.111
checkpoint_alias,power_mw,45.7905
checkpoint_alias,setup_slack_ns,0.089741
checkpoint_alias,synth_cells,40809
checkpoint_alias,timed_endpoints,45744
checkpoint_alias,wire_length_um,423599
checkpoint_alias_1100,bench_bundles_per_kcycle,1000
checkpoint_alias_1100,bench_cycles,2966
checkpoint_alias_1100,bench_drains_per_kcycle,1000
checkpoint_alias_1100,bench_false_match_latency_max_cycles,5
checkpoint_alias_1100,bench_fwd_latency_max_cycles,5
checkpoint_alias_1100,bench_memops_per_kcycle,1000
checkpoint_alias_1100,bench_trap_latency_max_cycles,4
checkpoint_alias_1100,cell_area_um2,8188.45
checkpoint_alias_1100,core_area_um2,26244
checkpoint_alias_1100,die_area_um2,26948.5
checkpoint_alias_1100,excepted_endpoints,11134
checkpoint_alias_1100,exceptions,12
checkpoint_alias_1100,hold_slack_ns,0.009373
checkpoint_alias_1100,max_delays_ns,10.909
checkpoint_alias_1100,period_ns,0.909
checkpoint_alias_1100,power_mw,55.8302
checkpoint_alias_1100,setup_slack_ns,0.042893
checkpoint_alias_1100,synth_cells,41633
checkpoint_alias_1100,timed_endpoints,45744
checkpoint_alias_1100,wire_length_um,469427
checkpoint_alias_1100_fix_1_5,bench_bundles_per_kcycle,1000
checkpoint_alias_1100_fix_1_5,bench_cycles,2966
checkpoint_alias_1100_fix_1_5,bench_drains_per_kcycle,1000
checkpoint_alias_1100_fix_1_5,bench_false_match_latency_max_cycles,5
checkpoint_alias_1100_fix_1_5,bench_fwd_latency_max_cycles,5
checkpoint_alias_1100_fix_1_5,bench_memops_per_kcycle,1000
checkpoint_alias_1100_fix_1_5,bench_trap_latency_max_cycles,4
checkpoint_alias_1100_fix_1_5,cell_area_um2,8188.45
checkpoint_alias_1100_fix_1_5,core_area_um2,26244
checkpoint_alias_1100_fix_1_5,die_area_um2,26948.5
checkpoint_alias_1100_fix_1_5,excepted_endpoints,11136
checkpoint_alias_1100_fix_1_5,exceptions,12
checkpoint_alias_1100_fix_1_5,hold_slack_ns,0.009746
checkpoint_alias_1100_fix_1_5,max_delays_ns,10.909
checkpoint_alias_1100_fix_1_5,period_ns,0.909
checkpoint_alias_1100_fix_1_5,power_mw,55.8313
checkpoint_alias_1100_fix_1_5,setup_slack_ns,0.042893
checkpoint_alias_1100_fix_1_5,synth_cells,41603
checkpoint_alias_1100_fix_1_5,timed_endpoints,45746
checkpoint_alias_1100_fix_1_5,wire_length_um,469696
checkpoint_alias_1100_rehearsal,bench_bundles_per_kcycle,1000
checkpoint_alias_1100_rehearsal,bench_cycles,2966
checkpoint_alias_1100_rehearsal,bench_drains_per_kcycle,1000
checkpoint_alias_1100_rehearsal,bench_false_match_latency_max_cycles,5
checkpoint_alias_1100_rehearsal,bench_fwd_latency_max_cycles,5
checkpoint_alias_1100_rehearsal,bench_memops_per_kcycle,1000
checkpoint_alias_1100_rehearsal,bench_trap_latency_max_cycles,4
checkpoint_alias_1100_rehearsal,cell_area_um2,8188.45
checkpoint_alias_1100_rehearsal,core_area_um2,26244
checkpoint_alias_1100_rehearsal,die_area_um2,26948.5
checkpoint_alias_1100_rehearsal,excepted_endpoints,11134
checkpoint_alias_1100_rehearsal,exceptions,12
checkpoint_alias_1100_rehearsal,hold_slack_ns,0.009373
checkpoint_alias_1100_rehearsal,max_delays_ns,10.909
checkpoint_alias_1100_rehearsal,period_ns,0.909
checkpoint_alias_1100_rehearsal,power_mw,55.8302
checkpoint_alias_1100_rehearsal,setup_slack_ns,0.042893
checkpoint_alias_1100_rehearsal,synth_cells,41633
checkpoint_alias_1100_rehearsal,timed_endpoints,45744
checkpoint_alias_1100_rehearsal,wire_length_um,469432
checkpoint_alias_fix_1_5,bench_bundles_per_kcycle,1000
checkpoint_alias_fix_1_5,bench_cycles,2953
checkpoint_alias_fix_1_5,bench_drains_per_kcycle,1000
checkpoint_alias_fix_1_5,bench_false_match_latency_max_cycles,5
checkpoint_alias_fix_1_5,bench_fwd_latency_max_cycles,5
checkpoint_alias_fix_1_5,bench_memops_per_kcycle,1000
checkpoint_alias_fix_1_5,bench_trap_latency_max_cycles,4
checkpoint_alias_fix_1_5,cell_area_um2,8168.91
checkpoint_alias_fix_1_5,core_area_um2,26244
checkpoint_alias_fix_1_5,die_area_um2,26948.5
checkpoint_alias_fix_1_5,excepted_endpoints,11136
checkpoint_alias_fix_1_5,exceptions,12
checkpoint_alias_fix_1_5,hold_slack_ns,0.011852
checkpoint_alias_fix_1_5,max_delays_ns,11.111
checkpoint_alias_fix_1_5,period_ns,1.111
checkpoint_alias_fix_1_5,power_mw,45.7917
checkpoint_alias_fix_1_5,setup_slack_ns,0.089537
checkpoint_alias_fix_1_5,synth_cells,41600
checkpoint_alias_fix_1_5,timed_endpoints,45746
checkpoint_alias_fix_1_5,wire_length_um,423836
checkpoint_alias_rehearsal,bench_bundles_per_kcycle,1000
checkpoint_alias_rehearsal,bench_cycles,2953
checkpoint_alias_rehearsal,bench_drains_per_kcycle,1000
checkpoint_alias_rehearsal,bench_false_match_latency_max_cycles,5
checkpoint_alias_rehearsal,bench_fwd_latency_max_cycles,5
checkpoint_alias_rehearsal,bench_memops_per_kcycle,1000
checkpoint_alias_rehearsal,bench_trap_latency_max_cycles,4
checkpoint_alias_rehearsal,cell_area_um2,8168.91
checkpoint_alias_rehearsal,core_area_um2,26244
checkpoint_alias_rehearsal,die_area_um2,26948.5
checkpoint_alias_rehearsal,excepted_endpoints,11134
checkpoint_alias_rehearsal,exceptions,12
checkpoint_alias_rehearsal,hold_slack_ns,0.011852
checkpoint_alias_rehearsal,max_delays_ns,11.111
checkpoint_alias_rehearsal,period_ns,1.111
checkpoint_alias_rehearsal,power_mw,45.7905
checkpoint_alias_rehearsal,setup_slack_ns,0.089741
checkpoint_alias_rehearsal,synth_cells,40809
checkpoint_alias_rehearsal,timed_endpoints,45744
checkpoint_alias_rehearsal,wire_length_um,423603
