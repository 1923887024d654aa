name,figure,value
mlt_tracker,bench_power_end_ns,417510
mlt_tracker,bench_power_start_ns,263469
mlt_tracker,bench_row_cycles,34
mlt_tracker,bench_row_latency,38
mlt_tracker,cell_area_um2,1.009e+06
mlt_tracker,core_area_um2,2.83924e+06
mlt_tracker,die_area_um2,2.89448e+06
mlt_tracker,excepted_endpoints,788
mlt_tracker,exceptions,19
mlt_tracker,hold_slack_ns,0.026423
mlt_tracker,max_delays_ns,7.35
mlt_tracker,period_ns,7.35
mlt_tracker,power_mw,19.1811
mlt_tracker,setup_slack_ns,0.139424
mlt_tracker,synth_cells,39996
mlt_tracker,timed_endpoints,48041
mlt_tracker,wire_length_um,3.59138e+06
mlt_tracker.reacquire,bench_power_end_ns,436613
mlt_tracker.reacquire,bench_power_start_ns,282836
mlt_tracker.reacquire,bench_row_cycles,36
mlt_tracker.reacquire,bench_row_latency,38
mlt_tracker.reacquire,cell_area_um2,1.00946e+06
mlt_tracker.reacquire,core_area_um2,2.83924e+06
mlt_tracker.reacquire,die_area_um2,2.89448e+06
mlt_tracker.reacquire,excepted_endpoints,788
mlt_tracker.reacquire,exceptions,19
mlt_tracker.reacquire,hold_slack_ns,0.027947
mlt_tracker.reacquire,max_delays_ns,7.35
mlt_tracker.reacquire,period_ns,7.35
mlt_tracker.reacquire,power_mw,19.5676
mlt_tracker.reacquire,setup_slack_ns,0.094633
mlt_tracker.reacquire,synth_cells,39871
mlt_tracker.reacquire,timed_endpoints,48036
mlt_tracker.reacquire,wire_length_um,3.56222e+06
