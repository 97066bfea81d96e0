name,figure,value
dtu,bench_cycles,1526
dtu,bench_idle_from_ns,30200
dtu,bench_idle_to_ns,55200
dtu,bench_latency_clocks,11
dtu,bench_samples_per_clock,8
dtu,bench_steady_from_ns,3950
dtu,bench_steady_to_ns,17700
dtu,cell_area_um2,300807
dtu,core_area_um2,2.55461e+06
dtu,die_area_um2,2.61582e+06
dtu,excepted_endpoints,5650
dtu,exceptions,10
dtu,hold_slack_ns,0.0775
dtu,max_delays_ns,12.5
dtu,period_ns,12.5
dtu,power_mw,107.919
dtu,setup_slack_ns,0.203748
dtu,synth_cells,20783
dtu,timed_endpoints,20776
dtu,wire_length_um,1.41011e+06
dtu-b,bench_cycles,1526
dtu-b,bench_idle_from_ns,30200
dtu-b,bench_idle_to_ns,55200
dtu-b,bench_latency_clocks,11
dtu-b,bench_samples_per_clock,8
dtu-b,bench_steady_from_ns,3950
dtu-b,bench_steady_to_ns,17700
dtu-b,cell_area_um2,300807
dtu-b,core_area_um2,2.55461e+06
dtu-b,die_area_um2,2.61582e+06
dtu-b,excepted_endpoints,5650
dtu-b,exceptions,10
dtu-b,hold_slack_ns,0.076156
dtu-b,max_delays_ns,12.5
dtu-b,period_ns,12.5
dtu-b,power_mw,107.936
dtu-b,setup_slack_ns,0.207246
dtu-b,synth_cells,21009
dtu-b,timed_endpoints,20776
dtu-b,wire_length_um,1.41412e+06
