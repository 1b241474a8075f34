name,figure,value
nlc_lane,bench_gbaud,4.0626
nlc_lane,bench_latency_cycles,25
nlc_lane,bench_latency_spread_cycles,0
nlc_lane,cell_area_um2,4420.58
nlc_lane,core_area_um2,8400.35
nlc_lane,die_area_um2,8592.48
nlc_lane,excepted_endpoints,0
nlc_lane,exceptions,1
nlc_lane,hold_slack_ns,0.00963
nlc_lane,period_ns,0.9846
nlc_lane,power_mw,35.12
nlc_lane,setup_slack_ns,0.041101
nlc_lane,synth_cells,27136
nlc_lane,timed_endpoints,17300
nlc_lane,wire_length_um,241138
nlc_slice,bench_gbaud,4.0626
nlc_slice,bench_latency_cycles,25
nlc_slice,bench_latency_spread_cycles,0
nlc_slice,cell_area_um2,2271.58
nlc_slice,core_area_um2,49373.5
nlc_slice,die_area_um2,49534.2
nlc_slice,excepted_endpoints,4
nlc_slice,exceptions,3
nlc_slice,hold_slack_ns,0.009448
nlc_slice,max_delays_ns,10.9846
nlc_slice,period_ns,0.9846
nlc_slice,power_mw,160.306
nlc_slice,setup_slack_ns,0.060657
nlc_slice,synth_cells,8779
nlc_slice,timed_endpoints,26457
nlc_slice,wire_length_um,101562
nlc_window,bench_gbaud,4.0626
nlc_window,bench_latency_cycles,25
nlc_window,bench_latency_spread_cycles,0
nlc_window,cell_area_um2,2213.21
nlc_window,core_area_um2,3292.66
nlc_window,die_area_um2,3368.25
nlc_window,excepted_endpoints,0
nlc_window,exceptions,1
nlc_window,hold_slack_ns,0.009573
nlc_window,period_ns,0.9846
nlc_window,power_mw,6.7736
nlc_window,setup_slack_ns,0.044412
nlc_window,synth_cells,11636
nlc_window,timed_endpoints,17251
nlc_window,wire_length_um,59668.4
