name,figure,value
due_lane,bench_cycles_per_header,2.15
due_lane,bench_cycles_per_prb,2.008
due_lane,bench_rx_gbps,200
due_lane,bench_verdict_latency_cycles,8
due_lane,cell_area_um2,5894.71
due_lane,core_area_um2,9552.82
due_lane,die_area_um2,9818.76
due_lane,excepted_endpoints,5648
due_lane,exceptions,15
due_lane,hold_slack_ns,0.008044
due_lane,max_delays_ns,3.3738
due_lane,period_ns,0.8138
due_lane,power_mw,7.92699
due_lane,setup_slack_ns,0.016449
due_lane,synth_cells,28607
due_lane,timed_endpoints,40127
due_lane,wire_length_um,187450
due_top,bench_cycles_per_header,2.15
due_top,bench_cycles_per_prb,2.008
due_top,bench_rx_gbps,200
due_top,bench_verdict_latency_cycles,8
due_top,cell_area_um2,6488.29
due_top,core_area_um2,132792
due_top,die_area_um2,134416
due_top,excepted_endpoints,151
due_top,exceptions,10
due_top,hold_slack_ns,0.009665
due_top,max_delays_ns,5.0014
due_top,period_ns,0.8138
due_top,power_mw,127.407
due_top,setup_slack_ns,0.023931
due_top,synth_cells,25736
due_top,timed_endpoints,46357
due_top,wire_length_um,672606
due_top_eco,bench_cycles_per_header,2.15
due_top_eco,bench_cycles_per_prb,2.008
due_top_eco,bench_rx_gbps,200
due_top_eco,bench_verdict_latency_cycles,8
due_top_eco,cell_area_um2,5838.3
due_top_eco,core_area_um2,127007
due_top_eco,die_area_um2,128595
due_top_eco,excepted_endpoints,151
due_top_eco,exceptions,10
due_top_eco,hold_slack_ns,0.009622
due_top_eco,max_delays_ns,5.0014
due_top_eco,period_ns,0.8138
due_top_eco,power_mw,122.81
due_top_eco,setup_slack_ns,0.012311
due_top_eco,synth_cells,23025
due_top_eco,timed_endpoints,41945
due_top_eco,wire_length_um,647226
