name,figure,value
shell_tester,bench_cycles,8250
shell_tester,bench_lanes,8
shell_tester,bench_latency_cycles,34
shell_tester,bench_pairs_per_kcycle,1000
shell_tester,bench_window_end_ns,5475
shell_tester,bench_window_start_ns,4795
shell_tester,cell_area_um2,7089.5
shell_tester,core_area_um2,143844
shell_tester,die_area_um2,147209
shell_tester,excepted_endpoints,1184
shell_tester,exceptions,14
shell_tester,hold_slack_ns,0.007696
shell_tester,latency_over_beats,26
shell_tester,max_delays_ns,5.68
shell_tester,pair_rate,1000
shell_tester,period_ns,0.68
shell_tester,power_mw,325.188
shell_tester,setup_slack_ns,0.0351
shell_tester,synth_cells,22827
shell_tester,timed_endpoints,48510
shell_tester,wire_length_um,1.38286e+06
shell_tile,bench_cycles,8250
shell_tile,bench_lanes,8
shell_tile,bench_latency_cycles,34
shell_tile,bench_pairs_per_kcycle,1000
shell_tile,bench_window_end_ns,5475
shell_tile,bench_window_start_ns,4795
shell_tile,cell_area_um2,5202.67
shell_tile,core_area_um2,7742.77
shell_tile,die_area_um2,7934
shell_tile,excepted_endpoints,0
shell_tile,exceptions,2
shell_tile,hold_slack_ns,0.006148
shell_tile,period_ns,0.68
shell_tile,power_mw,22.3482
shell_tile,setup_slack_ns,0.014233
shell_tile,synth_cells,33327
shell_tile,timed_endpoints,18766
shell_tile,wire_length_um,141124
