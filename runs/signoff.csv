name,figure,value
dtu,bench_cycles,1526
dtu,bench_idle_from_ns,30200
dtu,bench_idle_to_ns,55200
dtu,bench_latency_clocks,11
dtu,bench_samples_per_clock,8
dtu,bench_steady_from_ns,3950
dtu,bench_steady_to_ns,17700
dtu,cell_area_um2,297457
dtu,core_area_um2,2.55461e+06
dtu,die_area_um2,2.61582e+06
dtu,excepted_endpoints,5640
dtu,exceptions,10
dtu,hold_slack_ns,0.107886
dtu,max_delays_ns,12.5
dtu,period_ns,12.5
dtu,power_mw,108.174
dtu,setup_slack_ns,0.308937
dtu,synth_cells,20677
dtu,timed_endpoints,20708
dtu,wire_length_um,1.34584e+06
