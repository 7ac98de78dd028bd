name,figure,value
cce,bench_rotation_cycles,128
cce,bench_vector_cycles,264
cce,cell_area_um2,638743
cce,core_area_um2,6.21159e+06
cce,die_area_um2,6.34879e+06
cce,die_aspect,4
cce,excepted_endpoints,694
cce,exceptions,13
cce,hold_slack_ns,0.079275
cce,max_delays_ns,62.5
cce,period_ns,12.5
cce,power_mw,136.655
cce,setup_slack_ns,1.21293
cce,synth_cells,49039
cce,timed_endpoints,36768
cce,wire_length_um,5.34646e+06
