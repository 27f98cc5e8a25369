name,figure,value
mapusa_lin,bench_cycles,5550
mapusa_lin,bench_dropped_sweeps,0
mapusa_lin,bench_frame_cycles,1024
mapusa_lin,bench_latency_cycles,99
mapusa_lin,cell_area_um2,1.78534e+06
mapusa_lin,core_area_um2,4.34618e+06
mapusa_lin,die_area_um2,4.43651e+06
mapusa_lin,excepted_endpoints,31658
mapusa_lin,exceptions,14
mapusa_lin,hold_slack_ns,0.00583
mapusa_lin,max_delays_ns,46.085
mapusa_lin,period_ns,8.695
mapusa_lin,power_mw,100.166
mapusa_lin,setup_slack_ns,0.247542
mapusa_lin,synth_cells,134776
mapusa_lin,timed_endpoints,73004
mapusa_lin,wire_length_um,5.33531e+06
