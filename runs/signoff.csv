name,figure,value
dcc_channel,bench_alternating_write_lines_per_kcycle,25
dcc_channel,bench_hit_blocks_per_kcycle,480.9
dcc_channel,bench_hit_latency_cycles,6
dcc_channel,bench_lookup_latency_cycles,5
dcc_channel,bench_model_write_lines_per_kcycle_32,429.3
dcc_channel,bench_paired_write_lines_per_kcycle,290
dcc_channel,bench_placement_start_cycles,4
dcc_channel,bench_prompt_write_lines_per_kcycle_32,500
dcc_channel,bench_write_lines_per_kcycle,422.5
dcc_channel,cell_area_um2,11917.2
dcc_channel,core_area_um2,27076.8
dcc_channel,die_area_um2,27076.8
dcc_channel,excepted_endpoints,6440
dcc_channel,exceptions,13
dcc_channel,hold_slack_ns,0.010023
dcc_channel,max_delays_ns,9.715
dcc_channel,period_ns,0.943
dcc_channel,power_mw,62.2579
dcc_channel,setup_slack_ns,0.025441
dcc_channel,synth_cells,55290
dcc_channel,timed_endpoints,75950
dcc_channel,wire_length_um,1.12031e+06
dcc_channel_pair_off,bench_alternating_write_lines_per_kcycle,24.1
dcc_channel_pair_off,bench_hit_blocks_per_kcycle,480.9
dcc_channel_pair_off,bench_hit_latency_cycles,6
dcc_channel_pair_off,bench_paired_write_lines_per_kcycle,266.5
dcc_channel_pair_off,bench_write_lines_per_kcycle,322.5
dcc_channel_pair_off,cell_area_um2,11856.2
dcc_channel_pair_off,core_area_um2,26514.8
dcc_channel_pair_off,die_area_um2,26514.8
dcc_channel_pair_off,excepted_endpoints,6422
dcc_channel_pair_off,exceptions,13
dcc_channel_pair_off,hold_slack_ns,0.010165
dcc_channel_pair_off,max_delays_ns,9.715
dcc_channel_pair_off,period_ns,0.943
dcc_channel_pair_off,power_mw,62.4271
dcc_channel_pair_off,setup_slack_ns,0.03515
dcc_channel_pair_off,synth_cells,54597
dcc_channel_pair_off,timed_endpoints,76044
dcc_channel_pair_off,wire_length_um,1.0608e+06
dcc_top,bench_alternating_write_lines_per_kcycle,21.4
dcc_top,bench_hit_blocks_per_kcycle,481.9
dcc_top,bench_hit_latency_cycles,6
dcc_top,bench_model_write_lines_per_kcycle_32,424.7
dcc_top,bench_paired_write_lines_per_kcycle,146.8
dcc_top,bench_prompt_write_lines_per_kcycle_32,500
dcc_top,bench_write_lines_per_kcycle,413.2
dcc_top,cell_area_um2,6361.75
dcc_top,core_area_um2,282936
dcc_top,die_area_um2,282936
dcc_top,excepted_endpoints,8933
dcc_top,exceptions,10
dcc_top,hold_slack_ns,0.00204
dcc_top,max_delays_ns,8.772
dcc_top,period_ns,0.943
dcc_top,power_mw,506.975
dcc_top,setup_slack_ns,0.018928
dcc_top,synth_cells,16570
dcc_top,timed_endpoints,52376
dcc_top,wire_length_um,388503
dcc_top_pair_off,bench_alternating_write_lines_per_kcycle,22.2
dcc_top_pair_off,bench_hit_blocks_per_kcycle,481.9
dcc_top_pair_off,bench_hit_latency_cycles,6
dcc_top_pair_off,bench_paired_write_lines_per_kcycle,145.5
dcc_top_pair_off,bench_write_lines_per_kcycle,321.2
dcc_top_pair_off,cell_area_um2,6702.85
dcc_top_pair_off,core_area_um2,277514
dcc_top_pair_off,die_area_um2,277514
dcc_top_pair_off,excepted_endpoints,8933
dcc_top_pair_off,exceptions,10
dcc_top_pair_off,hold_slack_ns,0.008826
dcc_top_pair_off,max_delays_ns,8.772
dcc_top_pair_off,period_ns,0.943
dcc_top_pair_off,power_mw,508.309
dcc_top_pair_off,setup_slack_ns,0.003403
dcc_top_pair_off,synth_cells,16570
dcc_top_pair_off,timed_endpoints,52298
dcc_top_pair_off,wire_length_um,415046
