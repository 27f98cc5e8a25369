name,figure,value
mapusa_lin,bench_cycles,5550
mapusa_lin,bench_dropped_sweeps,0
mapusa_lin,bench_frame_cycles,1024
mapusa_lin,bench_latency_cycles,99
mapusa_lin,cell_area_um2,1.77782e+06
mapusa_lin,core_area_um2,4.34618e+06
mapusa_lin,die_area_um2,4.43651e+06
mapusa_lin,excepted_endpoints,31766
mapusa_lin,exceptions,14
mapusa_lin,hold_slack_ns,0.02429
mapusa_lin,max_delays_ns,46.085
mapusa_lin,period_ns,8.695
mapusa_lin,power_mw,100.33
mapusa_lin,setup_slack_ns,0.373756
mapusa_lin,synth_cells,134118
mapusa_lin,timed_endpoints,73517
mapusa_lin,wire_length_um,5.28661e+06
