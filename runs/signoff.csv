name,figure,value
dcc_channel,bench_hit_blocks_per_kcycle,498.4
dcc_channel,bench_hit_latency_cycles,6
dcc_channel,bench_write_lines_per_kcycle,325.2
dcc_channel,cell_area_um2,11456.4
dcc_channel,core_area_um2,26514.8
dcc_channel,die_area_um2,26514.8
dcc_channel,excepted_endpoints,6410
dcc_channel,exceptions,13
dcc_channel,hold_slack_ns,0.009507
dcc_channel,max_delays_ns,9.715
dcc_channel,period_ns,0.943
dcc_channel,power_mw,57.1797
dcc_channel,setup_slack_ns,-0.011605
dcc_channel,synth_cells,54245
dcc_channel,timed_endpoints,73430
dcc_channel,wire_length_um,1.03793e+06
