name,figure,value
shell_tester,bench_cycles,8250
shell_tester,bench_lanes,8
shell_tester,bench_latency_cycles,34
shell_tester,bench_pairs_per_kcycle,1000
shell_tester,bench_window_end_ns,5475
shell_tester,bench_window_start_ns,4795
shell_tester,cell_area_um2,7469
shell_tester,core_area_um2,143844
shell_tester,die_area_um2,147209
shell_tester,excepted_endpoints,2494
shell_tester,exceptions,13
shell_tester,hold_slack_ns,0.008697
shell_tester,latency_over_beats,26
shell_tester,max_delays_ns,5.68
shell_tester,pair_rate,1000
shell_tester,period_ns,0.68
shell_tester,power_mw,323.345
shell_tester,setup_slack_ns,0.039025
shell_tester,synth_cells,22827
shell_tester,timed_endpoints,56964
shell_tester,wire_length_um,1.38552e+06
shell_tester_eco1,bench_cycles,8250
shell_tester_eco1,bench_lanes,8
shell_tester_eco1,bench_latency_cycles,34
shell_tester_eco1,bench_pairs_per_kcycle,1000
shell_tester_eco1,bench_window_end_ns,5475
shell_tester_eco1,bench_window_start_ns,4795
shell_tester_eco1,cell_area_um2,7469
shell_tester_eco1,core_area_um2,143844
shell_tester_eco1,die_area_um2,147209
shell_tester_eco1,excepted_endpoints,2494
shell_tester_eco1,exceptions,13
shell_tester_eco1,hold_slack_ns,0.008697
shell_tester_eco1,latency_over_beats,26
shell_tester_eco1,max_delays_ns,5.68
shell_tester_eco1,pair_rate,1000
shell_tester_eco1,period_ns,0.68
shell_tester_eco1,power_mw,323.345
shell_tester_eco1,setup_slack_ns,0.039028
shell_tester_eco1,synth_cells,22848
shell_tester_eco1,timed_endpoints,56964
shell_tester_eco1,wire_length_um,1.38553e+06
shell_tester_rev2,bench_cycles,8250
shell_tester_rev2,bench_lanes,8
shell_tester_rev2,bench_latency_cycles,34
shell_tester_rev2,bench_pairs_per_kcycle,1000
shell_tester_rev2,bench_window_end_ns,5475
shell_tester_rev2,bench_window_start_ns,4795
shell_tester_rev2,cell_area_um2,7258.19
shell_tester_rev2,core_area_um2,143844
shell_tester_rev2,die_area_um2,147209
shell_tester_rev2,excepted_endpoints,2494
shell_tester_rev2,exceptions,13
shell_tester_rev2,hold_slack_ns,0.004561
shell_tester_rev2,latency_over_beats,26
shell_tester_rev2,max_delays_ns,5.68
shell_tester_rev2,pair_rate,1000
shell_tester_rev2,period_ns,0.68
shell_tester_rev2,power_mw,322.741
shell_tester_rev2,setup_slack_ns,0.038705
shell_tester_rev2,synth_cells,22827
shell_tester_rev2,timed_endpoints,56964
shell_tester_rev2,wire_length_um,1.40977e+06
shell_tester_rev2_eco1,bench_cycles,8250
shell_tester_rev2_eco1,bench_lanes,8
shell_tester_rev2_eco1,bench_latency_cycles,34
shell_tester_rev2_eco1,bench_pairs_per_kcycle,1000
shell_tester_rev2_eco1,bench_window_end_ns,5475
shell_tester_rev2_eco1,bench_window_start_ns,4795
shell_tester_rev2_eco1,cell_area_um2,7258.19
shell_tester_rev2_eco1,core_area_um2,143844
shell_tester_rev2_eco1,die_area_um2,147209
shell_tester_rev2_eco1,excepted_endpoints,2494
shell_tester_rev2_eco1,exceptions,13
shell_tester_rev2_eco1,hold_slack_ns,0.004566
shell_tester_rev2_eco1,latency_over_beats,26
shell_tester_rev2_eco1,max_delays_ns,5.68
shell_tester_rev2_eco1,pair_rate,1000
shell_tester_rev2_eco1,period_ns,0.68
shell_tester_rev2_eco1,power_mw,322.741
shell_tester_rev2_eco1,setup_slack_ns,0.038749
shell_tester_rev2_eco1,synth_cells,22848
shell_tester_rev2_eco1,timed_endpoints,56964
shell_tester_rev2_eco1,wire_length_um,1.40982e+06
shell_tester_rev3,bench_cycles,8250
shell_tester_rev3,bench_lanes,8
shell_tester_rev3,bench_latency_cycles,34
shell_tester_rev3,bench_pairs_per_kcycle,1000
shell_tester_rev3,bench_window_end_ns,5475
shell_tester_rev3,bench_window_start_ns,4795
shell_tester_rev3,cell_area_um2,6789.66
shell_tester_rev3,core_area_um2,143844
shell_tester_rev3,die_area_um2,147209
shell_tester_rev3,excepted_endpoints,2494
shell_tester_rev3,exceptions,13
shell_tester_rev3,hold_slack_ns,0.013446
shell_tester_rev3,latency_over_beats,26
shell_tester_rev3,max_delays_ns,5.68
shell_tester_rev3,pair_rate,1000
shell_tester_rev3,period_ns,0.68
shell_tester_rev3,power_mw,312.069
shell_tester_rev3,setup_slack_ns,0.021783
shell_tester_rev3,synth_cells,22848
shell_tester_rev3,timed_endpoints,56964
shell_tester_rev3,wire_length_um,1.44179e+06
shell_tester_rev4,bench_cycles,8250
shell_tester_rev4,bench_lanes,8
shell_tester_rev4,bench_latency_cycles,34
shell_tester_rev4,bench_pairs_per_kcycle,1000
shell_tester_rev4,bench_window_end_ns,5475
shell_tester_rev4,bench_window_start_ns,4795
shell_tester_rev4,cell_area_um2,6755.53
shell_tester_rev4,core_area_um2,143844
shell_tester_rev4,die_area_um2,147209
shell_tester_rev4,excepted_endpoints,2494
shell_tester_rev4,exceptions,13
shell_tester_rev4,hold_slack_ns,0.009934
shell_tester_rev4,latency_over_beats,26
shell_tester_rev4,max_delays_ns,5.625
shell_tester_rev4,pair_rate,1000
shell_tester_rev4,period_ns,0.625
shell_tester_rev4,power_mw,339.493
shell_tester_rev4,setup_slack_ns,0.016102
shell_tester_rev4,synth_cells,23026
shell_tester_rev4,timed_endpoints,56964
shell_tester_rev4,wire_length_um,1.41909e+06
shell_tester_rev4_eco2,bench_cycles,8250
shell_tester_rev4_eco2,bench_lanes,8
shell_tester_rev4_eco2,bench_latency_cycles,34
shell_tester_rev4_eco2,bench_pairs_per_kcycle,1000
shell_tester_rev4_eco2,bench_window_end_ns,5475
shell_tester_rev4_eco2,bench_window_start_ns,4795
shell_tester_rev4_eco2,cell_area_um2,6768.47
shell_tester_rev4_eco2,core_area_um2,143844
shell_tester_rev4_eco2,die_area_um2,147209
shell_tester_rev4_eco2,excepted_endpoints,2494
shell_tester_rev4_eco2,exceptions,13
shell_tester_rev4_eco2,hold_slack_ns,0.009934
shell_tester_rev4_eco2,latency_over_beats,26
shell_tester_rev4_eco2,max_delays_ns,5.625
shell_tester_rev4_eco2,pair_rate,1000
shell_tester_rev4_eco2,period_ns,0.625
shell_tester_rev4_eco2,power_mw,339.495
shell_tester_rev4_eco2,setup_slack_ns,0.016102
shell_tester_rev4_eco2,synth_cells,22959
shell_tester_rev4_eco2,timed_endpoints,56964
shell_tester_rev4_eco2,wire_length_um,1.41977e+06
shell_tile,bench_cycles,8250
shell_tile,bench_lanes,8
shell_tile,bench_latency_cycles,34
shell_tile,bench_pairs_per_kcycle,1000
shell_tile,bench_window_end_ns,5475
shell_tile,bench_window_start_ns,4795
shell_tile,cell_area_um2,5244.67
shell_tile,core_area_um2,7780.79
shell_tile,die_area_um2,7972.49
shell_tile,excepted_endpoints,0
shell_tile,exceptions,1
shell_tile,hold_slack_ns,0.006339
shell_tile,period_ns,0.68
shell_tile,power_mw,21.9361
shell_tile,setup_slack_ns,0.006267
shell_tile,synth_cells,33552
shell_tile,timed_endpoints,23394
shell_tile,wire_length_um,143695
shell_tile_rev3,bench_cycles,8250
shell_tile_rev3,bench_lanes,8
shell_tile_rev3,bench_latency_cycles,34
shell_tile_rev3,bench_pairs_per_kcycle,1000
shell_tile_rev3,bench_window_end_ns,5475
shell_tile_rev3,bench_window_start_ns,4795
shell_tile_rev3,cell_area_um2,5178.89
shell_tile_rev3,core_area_um2,7780.79
shell_tile_rev3,die_area_um2,7972.49
shell_tile_rev3,excepted_endpoints,0
shell_tile_rev3,exceptions,1
shell_tile_rev3,hold_slack_ns,0.007795
shell_tile_rev3,period_ns,0.68
shell_tile_rev3,power_mw,21.2034
shell_tile_rev3,setup_slack_ns,0.011621
shell_tile_rev3,synth_cells,33552
shell_tile_rev3,timed_endpoints,23394
shell_tile_rev3,wire_length_um,141991
shell_tile_rev4,bench_cycles,8250
shell_tile_rev4,bench_lanes,8
shell_tile_rev4,bench_latency_cycles,34
shell_tile_rev4,bench_pairs_per_kcycle,1000
shell_tile_rev4,bench_window_end_ns,5475
shell_tile_rev4,bench_window_start_ns,4795
shell_tile_rev4,cell_area_um2,5149.25
shell_tile_rev4,core_area_um2,7780.79
shell_tile_rev4,die_area_um2,7972.49
shell_tile_rev4,excepted_endpoints,0
shell_tile_rev4,exceptions,1
shell_tile_rev4,hold_slack_ns,0.000315
shell_tile_rev4,period_ns,0.625
shell_tile_rev4,power_mw,23.5945
shell_tile_rev4,setup_slack_ns,0.001227
shell_tile_rev4,synth_cells,35041
shell_tile_rev4,timed_endpoints,23394
shell_tile_rev4,wire_length_um,146884
