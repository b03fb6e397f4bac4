name,figure,value
circle_lde,bench_busy_end_ns,32814
circle_lde,bench_busy_start_ns,17187
circle_lde,bench_column_cycles,8789
circle_lde,bench_idle_end_ns,54976
circle_lde,bench_idle_start_ns,52476
circle_lde,bench_units,4
circle_lde,bench_wait_end_ns,43966
circle_lde,bench_wait_start_ns,41466
circle_lde,cell_area_um2,7654.03
circle_lde,column_cycles_times_units,35156
circle_lde,core_area_um2,43883.6
circle_lde,die_area_um2,45719.8
circle_lde,excepted_endpoints,194
circle_lde,exceptions,20
circle_lde,hold_slack_ns,0.005919
circle_lde,max_delays_ns,10.889
circle_lde,period_ns,0.889
circle_lde,power_mw,66.8112
circle_lde,setup_slack_ns,0.008337
circle_lde,synth_cells,48364
circle_lde,timed_endpoints,28757
circle_lde,wire_length_um,529789
