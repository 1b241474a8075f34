name,figure,value
nlc_lane,bench_gbaud,4.0626
nlc_lane,bench_latency_cycles,25
nlc_lane,bench_latency_spread_cycles,0
nlc_lane,cell_area_um2,4423.46
nlc_lane,core_area_um2,8568.78
nlc_lane,die_area_um2,8760.96
nlc_lane,excepted_endpoints,0
nlc_lane,exceptions,1
nlc_lane,hold_slack_ns,0.007662
nlc_lane,period_ns,0.9846
nlc_lane,power_mw,35.2885
nlc_lane,setup_slack_ns,0.038285
nlc_lane,synth_cells,27136
nlc_lane,timed_endpoints,17300
nlc_lane,wire_length_um,244729
nlc_slice,bench_gbaud,4.0626
nlc_slice,bench_latency_cycles,25
nlc_slice,bench_latency_spread_cycles,0
nlc_slice,cell_area_um2,2435.02
nlc_slice,core_area_um2,50193.7
nlc_slice,die_area_um2,50354.3
nlc_slice,excepted_endpoints,4
nlc_slice,exceptions,3
nlc_slice,hold_slack_ns,0.009808
nlc_slice,max_delays_ns,10.9846
nlc_slice,period_ns,0.9846
nlc_slice,power_mw,161.985
nlc_slice,setup_slack_ns,0.065467
nlc_slice,synth_cells,8779
nlc_slice,timed_endpoints,26457
nlc_slice,wire_length_um,104486
nlc_slice_eco1,bench_gbaud,4.0626
nlc_slice_eco1,bench_latency_cycles,25
nlc_slice_eco1,bench_latency_spread_cycles,0
nlc_slice_eco1,cell_area_um2,2435.02
nlc_slice_eco1,core_area_um2,50193.7
nlc_slice_eco1,die_area_um2,50354.3
nlc_slice_eco1,excepted_endpoints,4
nlc_slice_eco1,exceptions,3
nlc_slice_eco1,hold_slack_ns,0.009808
nlc_slice_eco1,max_delays_ns,10.9846
nlc_slice_eco1,period_ns,0.9846
nlc_slice_eco1,power_mw,161.985
nlc_slice_eco1,setup_slack_ns,0.065467
nlc_slice_eco1,synth_cells,8779
nlc_slice_eco1,timed_endpoints,26457
nlc_slice_eco1,wire_length_um,104486
nlc_window,bench_gbaud,4.0626
nlc_window,bench_latency_cycles,25
nlc_window,bench_latency_spread_cycles,0
nlc_window,cell_area_um2,2216.16
nlc_window,core_area_um2,3311.21
nlc_window,die_area_um2,3385.77
nlc_window,excepted_endpoints,0
nlc_window,exceptions,1
nlc_window,hold_slack_ns,0.008316
nlc_window,period_ns,0.9846
nlc_window,power_mw,6.84023
nlc_window,setup_slack_ns,0.049125
nlc_window,synth_cells,11598
nlc_window,timed_endpoints,17226
nlc_window,wire_length_um,59980.1
nlc_window_eco1,bench_gbaud,4.0626
nlc_window_eco1,bench_latency_cycles,25
nlc_window_eco1,bench_latency_spread_cycles,0
nlc_window_eco1,cell_area_um2,2220.24
nlc_window_eco1,core_area_um2,3311.21
nlc_window_eco1,die_area_um2,3385.77
nlc_window_eco1,excepted_endpoints,0
nlc_window_eco1,exceptions,1
nlc_window_eco1,hold_slack_ns,0.008316
nlc_window_eco1,period_ns,0.9846
nlc_window_eco1,power_mw,6.84811
nlc_window_eco1,setup_slack_ns,0.049125
nlc_window_eco1,synth_cells,11636
nlc_window_eco1,timed_endpoints,17251
nlc_window_eco1,wire_length_um,60231.7
