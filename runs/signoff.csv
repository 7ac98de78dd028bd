name,figure,value
cce,bench_rotation_cycles,128
cce,bench_vector_cycles,264
cce,cell_area_um2,626247
cce,core_area_um2,6.21102e+06
cce,die_area_um2,6.34848e+06
cce,die_aspect,4
cce,excepted_endpoints,694
cce,exceptions,13
cce,hold_slack_ns,0.120088
cce,max_delays_ns,62.5
cce,period_ns,12.5
cce,power_mw,131.535
cce,setup_slack_ns,0.85505
cce,synth_cells,49195
cce,timed_endpoints,36392
cce,wire_length_um,5.30955e+06
