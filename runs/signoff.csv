name,figure,value
circle_lde,cell_area_um2,7391.71
circle_lde,core_area_um2,43883.6
circle_lde,die_area_um2,45719.8
circle_lde,hold_slack_ns,-0.055831
circle_lde,period_ns,0.889
circle_lde,setup_slack_ns,0.010666
circle_lde,synth_cells,48364
