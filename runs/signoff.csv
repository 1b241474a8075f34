name,figure,value
nlc_lane,bench_gbaud,4.0626
nlc_lane,bench_latency_cycles,25
nlc_lane,bench_latency_spread_cycles,0
nlc_lane,cell_area_um2,4286.84
nlc_lane,core_area_um2,8400.35
nlc_lane,die_area_um2,8592.48
nlc_lane,excepted_endpoints,0
nlc_lane,exceptions,1
nlc_lane,hold_slack_ns,0.006202
nlc_lane,period_ns,0.9846
nlc_lane,power_mw,27.3374
nlc_lane,setup_slack_ns,0.042119
nlc_lane,synth_cells,27140
nlc_lane,timed_endpoints,17321
nlc_lane,wire_length_um,240955
nlc_slice,bench_gbaud,4.0626
nlc_slice,bench_latency_cycles,25
nlc_slice,bench_latency_spread_cycles,0
nlc_slice,cell_area_um2,2103.84
nlc_slice,core_area_um2,49373.5
nlc_slice,die_area_um2,49534.2
nlc_slice,excepted_endpoints,4
nlc_slice,exceptions,3
nlc_slice,hold_slack_ns,0.005718
nlc_slice,max_delays_ns,10.9846
nlc_slice,period_ns,0.9846
nlc_slice,power_mw,125.522
nlc_slice,setup_slack_ns,0.065728
nlc_slice,synth_cells,8837
nlc_slice,timed_endpoints,26508
nlc_slice,wire_length_um,102954
nlc_window,bench_gbaud,4.0626
nlc_window,bench_latency_cycles,25
nlc_window,bench_latency_spread_cycles,0
nlc_window,cell_area_um2,2140.99
nlc_window,core_area_um2,3292.66
nlc_window,die_area_um2,3368.25
nlc_window,excepted_endpoints,0
nlc_window,exceptions,1
nlc_window,hold_slack_ns,0.006617
nlc_window,period_ns,0.9846
nlc_window,power_mw,6.70518
nlc_window,setup_slack_ns,0.049101
nlc_window,synth_cells,11636
nlc_window,timed_endpoints,17251
nlc_window,wire_length_um,61245.8
