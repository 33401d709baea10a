name,figure,value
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
