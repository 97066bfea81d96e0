name,figure,value
dtu,bench_cycles,1526
dtu,bench_idle_from_ns,30200
dtu,bench_idle_to_ns,55200
dtu,bench_latency_clocks,11
dtu,bench_samples_per_clock,8
dtu,bench_steady_from_ns,3950
dtu,bench_steady_to_ns,17700
dtu,cell_area_um2,299672
dtu,core_area_um2,2.55461e+06
dtu,die_area_um2,2.61582e+06
dtu,excepted_endpoints,5650
dtu,exceptions,10
dtu,hold_slack_ns,0.089474
dtu,max_delays_ns,12.5
dtu,period_ns,12.5
dtu,power_mw,108.036
dtu,setup_slack_ns,0.108368
dtu,synth_cells,20752
dtu,timed_endpoints,20728
dtu,wire_length_um,1.38924e+06
dtu-b,bench_cycles,1526
dtu-b,bench_idle_from_ns,30200
dtu-b,bench_idle_to_ns,55200
dtu-b,bench_latency_clocks,11
dtu-b,bench_samples_per_clock,8
dtu-b,bench_steady_from_ns,3950
dtu-b,bench_steady_to_ns,17700
dtu-b,cell_area_um2,300378
dtu-b,core_area_um2,2.55461e+06
dtu-b,die_area_um2,2.61582e+06
dtu-b,excepted_endpoints,5650
dtu-b,exceptions,10
dtu-b,hold_slack_ns,0.089223
dtu-b,max_delays_ns,12.5
dtu-b,period_ns,12.5
dtu-b,power_mw,108.067
dtu-b,setup_slack_ns,0.110651
dtu-b,synth_cells,20934
dtu-b,timed_endpoints,20728
dtu-b,wire_length_um,1.41284e+06
