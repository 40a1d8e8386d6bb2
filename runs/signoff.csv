name,figure,value
tvr_part,bench_cycles,46019
tvr_part,bench_fit_delay_max,85
tvr_part,bench_restart_cycles_max,193
tvr_part,bench_track_msps,90.001
tvr_part,bench_window_end_ns,377866
tvr_part,bench_window_start_ns,16521.9
tvr_part,cell_area_um2,526748
tvr_part,core_area_um2,1.64227e+06
tvr_part,die_area_um2,1.67907e+06
tvr_part,excepted_endpoints,198
tvr_part,exceptions,8
tvr_part,hold_slack_ns,0.043333
tvr_part,max_delays_ns,8.333
tvr_part,period_ns,8.333
tvr_part,power_mw,59.9511
tvr_part,setup_slack_ns,0.629087
tvr_part,synth_cells,31817
tvr_part,timed_endpoints,12688
tvr_part,wire_length_um,1.13735e+06
tvr_top,bench_cycles,46019
tvr_top,bench_fit_delay_max,85
tvr_top,bench_restart_cycles_max,193
tvr_top,bench_track_msps,90.001
tvr_top,bench_window_end_ns,377866
tvr_top,bench_window_start_ns,16521.9
tvr_top,cell_area_um2,948505
tvr_top,core_area_um2,9.76306e+06
tvr_top,die_area_um2,1.01498e+07
tvr_top,excepted_endpoints,1220
tvr_top,exceptions,10
tvr_top,hold_slack_ns,0.07072
tvr_top,max_delays_ns,8.333
tvr_top,period_ns,8.333
tvr_top,power_mw,277.595
tvr_top,setup_slack_ns,0.423312
tvr_top,synth_cells,43178
tvr_top,timed_endpoints,35106
tvr_top,wire_length_um,4.2953e+06
