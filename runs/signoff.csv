name,figure,value
dtu,bench_cycles,1526
dtu,bench_idle_from_ns,30200
dtu,bench_idle_to_ns,55200
dtu,bench_latency_clocks,11
dtu,bench_samples_per_clock,8
dtu,bench_steady_from_ns,3950
dtu,bench_steady_to_ns,17700
dtu,cell_area_um2,305975
dtu,core_area_um2,2.55461e+06
dtu,die_area_um2,2.61582e+06
dtu,excepted_endpoints,5660
dtu,exceptions,10
dtu,hold_slack_ns,0.076861
dtu,max_delays_ns,12.5
dtu,period_ns,12.5
dtu,power_mw,108.447
dtu,setup_slack_ns,1.17996
dtu,synth_cells,21015
dtu,timed_endpoints,20790
dtu,wire_length_um,1.39314e+06
dtu-100,bench_cycles,1527
dtu-100,bench_idle_from_ns,24180
dtu-100,bench_idle_to_ns,44180
dtu-100,bench_latency_clocks,11
dtu-100,bench_samples_per_clock,8
dtu-100,bench_steady_from_ns,3180
dtu-100,bench_steady_to_ns,14180
dtu-100,cell_area_um2,316716
dtu-100,core_area_um2,2.55461e+06
dtu-100,die_area_um2,2.61582e+06
dtu-100,excepted_endpoints,5660
dtu-100,exceptions,10
dtu-100,hold_slack_ns,0.097129
dtu-100,max_delays_ns,10
dtu-100,period_ns,10
dtu-100,power_mw,136.557
dtu-100,setup_slack_ns,0.419702
dtu-100,synth_cells,21741
dtu-100,timed_endpoints,20790
dtu-100,wire_length_um,1.50858e+06
dtu-2k,bench_cycles,1526
dtu-2k,bench_idle_from_ns,30200
dtu-2k,bench_idle_to_ns,55200
dtu-2k,bench_latency_clocks,11
dtu-2k,bench_samples_per_clock,8
dtu-2k,bench_steady_from_ns,3950
dtu-2k,bench_steady_to_ns,17700
dtu-2k,cell_area_um2,297057
dtu-2k,core_area_um2,1.91749e+06
dtu-2k,die_area_um2,1.94769e+06
dtu-2k,excepted_endpoints,5662
dtu-2k,exceptions,10
dtu-2k,hold_slack_ns,0.090267
dtu-2k,max_delays_ns,12.5
dtu-2k,period_ns,12.5
dtu-2k,power_mw,74.0441
dtu-2k,setup_slack_ns,1.17142
dtu-2k,standard_cell_power_mw,31.3341
dtu-2k,synth_cells,21338
dtu-2k,timed_endpoints,20904
dtu-2k,wire_length_um,1.31318e+06
dtu-b,bench_cycles,1526
dtu-b,bench_idle_from_ns,30200
dtu-b,bench_idle_to_ns,55200
dtu-b,bench_latency_clocks,11
dtu-b,bench_samples_per_clock,8
dtu-b,bench_steady_from_ns,3950
dtu-b,bench_steady_to_ns,17700
dtu-b,cell_area_um2,305975
dtu-b,core_area_um2,2.55461e+06
dtu-b,die_area_um2,2.61582e+06
dtu-b,excepted_endpoints,5660
dtu-b,exceptions,10
dtu-b,hold_slack_ns,0.07862
dtu-b,max_delays_ns,12.5
dtu-b,period_ns,12.5
dtu-b,power_mw,108.46
dtu-b,setup_slack_ns,1.17803
dtu-b,synth_cells,20704
dtu-b,timed_endpoints,20790
dtu-b,wire_length_um,1.39623e+06
