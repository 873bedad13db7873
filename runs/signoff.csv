name,figure,value
dir_bank,bench_accepted_per_kcycle,2000
dir_bank,bench_bist_cycles,1438
dir_bank,bench_request_latency_cycles,9
dir_bank,cell_area_um2,1207.21
dir_bank,core_area_um2,6000.52
dir_bank,die_area_um2,6339.82
dir_bank,excepted_endpoints,0
dir_bank,exceptions,4
dir_bank,hold_slack_ns,0.018853
dir_bank,period_ns,1.176
dir_bank,power_mw,25.734
dir_bank,setup_slack_ns,0.018946
dir_bank,synth_cells,7877
dir_bank,timed_endpoints,9039
dir_bank,wire_length_um,81976.4
dir_slice,bench_accepted_per_kcycle,2000
dir_slice,bench_bist_cycles,1438
dir_slice,bench_request_latency_cycles,9
dir_slice,cell_area_um2,4373.23
dir_slice,core_area_um2,50346.1
dir_slice,die_area_um2,52329.6
dir_slice,excepted_endpoints,104
dir_slice,exceptions,6
dir_slice,hold_slack_ns,0.023017
dir_slice,period_ns,1.176
dir_slice,power_mw,137.007
dir_slice,setup_slack_ns,0.014633
dir_slice,synth_cells,25146
dir_slice,timed_endpoints,36714
dir_slice,wire_length_um,280396
dir_tracker,cell_area_um2,7030.61
dir_tracker,core_area_um2,12727
dir_tracker,die_area_um2,13248.6
dir_tracker,excepted_endpoints,0
dir_tracker,exceptions,4
dir_tracker,hold_slack_ns,0.003613
dir_tracker,period_ns,1.176
dir_tracker,power_mw,24.0597
dir_tracker,setup_slack_ns,0.006174
dir_tracker,synth_cells,54413
dir_tracker,timed_endpoints,40283
dir_tracker,wire_length_um,452527
