name,figure,value
dir_bank,bench_accepted_per_kcycle,2000
dir_bank,bench_bist_cycles,1438
dir_bank,bench_request_latency_cycles,9
dir_bank,cell_area_um2,1141.88
dir_bank,core_area_um2,5992.15
dir_bank,die_area_um2,6331.22
dir_bank,excepted_endpoints,0
dir_bank,exceptions,4
dir_bank,hold_slack_ns,0.010265
dir_bank,period_ns,1.176
dir_bank,power_mw,56.1137
dir_bank,setup_slack_ns,0.006563
dir_bank,synth_cells,7829
dir_bank,timed_endpoints,9039
dir_bank,wire_length_um,76570.5
dir_tracker,bench_accepted_per_kcycle,2000
dir_tracker,bench_bist_cycles,1438
dir_tracker,bench_request_latency_cycles,9
dir_tracker,cell_area_um2,7152.53
dir_tracker,core_area_um2,13034.7
dir_tracker,die_area_um2,13562.5
dir_tracker,excepted_endpoints,0
dir_tracker,exceptions,4
dir_tracker,hold_slack_ns,0.009305
dir_tracker,period_ns,1.176
dir_tracker,power_mw,24.1469
dir_tracker,setup_slack_ns,-0.071712
dir_tracker,synth_cells,56255
dir_tracker,timed_endpoints,39923
dir_tracker,wire_length_um,470593
