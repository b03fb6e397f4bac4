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
circle_lde_1200mhz,bench_busy_end_ns,30790
circle_lde_1200mhz,bench_busy_start_ns,16147
circle_lde_1200mhz,bench_column_cycles,8789
circle_lde_1200mhz,bench_idle_end_ns,51925
circle_lde_1200mhz,bench_idle_start_ns,49425
circle_lde_1200mhz,bench_units,4
circle_lde_1200mhz,bench_wait_end_ns,41427
circle_lde_1200mhz,bench_wait_start_ns,38927
circle_lde_1200mhz,cell_area_um2,7490.02
circle_lde_1200mhz,column_cycles_times_units,35156
circle_lde_1200mhz,core_area_um2,43883.6
circle_lde_1200mhz,die_area_um2,45719.8
circle_lde_1200mhz,excepted_endpoints,194
circle_lde_1200mhz,exceptions,20
circle_lde_1200mhz,hold_slack_ns,0.002285
circle_lde_1200mhz,max_delays_ns,10.833
circle_lde_1200mhz,period_ns,0.833
circle_lde_1200mhz,power_mw,67.7174
circle_lde_1200mhz,setup_slack_ns,0.007057
circle_lde_1200mhz,synth_cells,48364
circle_lde_1200mhz,timed_endpoints,28757
circle_lde_1200mhz,wire_length_um,522149
circle_lde_eco_error_irq,bench_busy_end_ns,32854
circle_lde_eco_error_irq,bench_busy_start_ns,17227
circle_lde_eco_error_irq,bench_column_cycles,8789
circle_lde_eco_error_irq,bench_idle_end_ns,55096
circle_lde_eco_error_irq,bench_idle_start_ns,52596
circle_lde_eco_error_irq,bench_units,4
circle_lde_eco_error_irq,bench_wait_end_ns,44046
circle_lde_eco_error_irq,bench_wait_start_ns,41546
circle_lde_eco_error_irq,cell_area_um2,7657.72
circle_lde_eco_error_irq,column_cycles_times_units,35156
circle_lde_eco_error_irq,core_area_um2,43883.6
circle_lde_eco_error_irq,die_area_um2,45719.8
circle_lde_eco_error_irq,excepted_endpoints,198
circle_lde_eco_error_irq,exceptions,20
circle_lde_eco_error_irq,hold_slack_ns,0.005286
circle_lde_eco_error_irq,max_delays_ns,10.889
circle_lde_eco_error_irq,period_ns,0.889
circle_lde_eco_error_irq,power_mw,66.7395
circle_lde_eco_error_irq,setup_slack_ns,0.008337
circle_lde_eco_error_irq,synth_cells,48368
circle_lde_eco_error_irq,timed_endpoints,28767
circle_lde_eco_error_irq,wire_length_um,529975
