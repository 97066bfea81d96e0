name,figure,value
dtu,bench_cycles,1526
dtu,bench_idle_from_ns,30200
dtu,bench_idle_to_ns,55200
dtu,bench_latency_clocks,11
dtu,bench_samples_per_clock,8
dtu,bench_steady_from_ns,3950
dtu,bench_steady_to_ns,17700
dtu,cell_area_um2,306270
dtu,core_area_um2,2.55461e+06
dtu,die_area_um2,2.61582e+06
dtu,excepted_endpoints,5656
dtu,exceptions,10
dtu,hold_slack_ns,0.091408
dtu,max_delays_ns,12.5
dtu,period_ns,12.5
dtu,power_mw,107.843
dtu,setup_slack_ns,1.49951
dtu,synth_cells,20885
dtu,timed_endpoints,20778
dtu,wire_length_um,1.39429e+06
dtu-100,bench_cycles,1527
dtu-100,bench_idle_from_ns,24180
dtu-100,bench_idle_to_ns,44180
dtu-100,bench_latency_clocks,11
dtu-100,bench_samples_per_clock,8
dtu-100,bench_steady_from_ns,3180
dtu-100,bench_steady_to_ns,14180
dtu-100,cell_area_um2,313363
dtu-100,core_area_um2,2.55461e+06
dtu-100,die_area_um2,2.61582e+06
dtu-100,excepted_endpoints,5656
dtu-100,exceptions,10
dtu-100,hold_slack_ns,0.087027
dtu-100,max_delays_ns,10
dtu-100,period_ns,10
dtu-100,power_mw,135.866
dtu-100,setup_slack_ns,0.391438
dtu-100,synth_cells,21795
dtu-100,timed_endpoints,20778
dtu-100,wire_length_um,1.47192e+06
dtu-2k,bench_cycles,1526
dtu-2k,bench_idle_from_ns,30200
dtu-2k,bench_idle_to_ns,55200
dtu-2k,bench_latency_clocks,11
dtu-2k,bench_samples_per_clock,8
dtu-2k,bench_steady_from_ns,3950
dtu-2k,bench_steady_to_ns,17700
dtu-2k,cell_area_um2,306049
dtu-2k,core_area_um2,1.91749e+06
dtu-2k,die_area_um2,1.94769e+06
dtu-2k,excepted_endpoints,5658
dtu-2k,exceptions,10
dtu-2k,hold_slack_ns,0.092566
dtu-2k,max_delays_ns,12.5
dtu-2k,period_ns,12.5
dtu-2k,power_mw,74.6681
dtu-2k,setup_slack_ns,1.89089
dtu-2k,standard_cell_power_mw,31.9588
dtu-2k,synth_cells,21028
dtu-2k,timed_endpoints,20892
dtu-2k,wire_length_um,1.30788e+06
dtu-b,bench_cycles,1526
dtu-b,bench_idle_from_ns,30200
dtu-b,bench_idle_to_ns,55200
dtu-b,bench_latency_clocks,11
dtu-b,bench_samples_per_clock,8
dtu-b,bench_steady_from_ns,3950
dtu-b,bench_steady_to_ns,17700
dtu-b,cell_area_um2,306270
dtu-b,core_area_um2,2.55461e+06
dtu-b,die_area_um2,2.61582e+06
dtu-b,excepted_endpoints,5656
dtu-b,exceptions,10
dtu-b,hold_slack_ns,0.09066
dtu-b,max_delays_ns,12.5
dtu-b,period_ns,12.5
dtu-b,power_mw,107.856
dtu-b,setup_slack_ns,1.49951
dtu-b,synth_cells,20922
dtu-b,timed_endpoints,20778
dtu-b,wire_length_um,1.39772e+06
