name,figure,value
cce,bench_rotation_cycles,128
cce,bench_vector_cycles,264
cce,cell_area_um2,646609
cce,core_area_um2,6.19396e+06
cce,die_area_um2,6.34153e+06
cce,die_aspect,4
cce,excepted_endpoints,694
cce,exceptions,13
cce,hold_slack_ns,0.07085
cce,logic_power_mw,51.1684
cce,max_delays_ns,62.5
cce,period_ns,12.5
cce,power_mw,118.696
cce,setup_slack_ns,1.4126
cce,synth_cells,49154
cce,timed_endpoints,38372
cce,wire_length_um,5.14029e+06
