name,figure,value
cce,bench_rotation_cycles,128
cce,bench_vector_cycles,264
cce,cell_area_um2,646609
cce,core_area_um2,6.19396e+06
cce,die_area_um2,6.34153e+06
cce,die_aspect,4
cce,excepted_endpoints,694
cce,exceptions,13
cce,hold_slack_ns,0.072442
cce,logic_power_mw,51.2237
cce,max_delays_ns,62.5
cce,period_ns,12.5
cce,power_mw,118.752
cce,setup_slack_ns,1.4195
cce,synth_cells,48178
cce,timed_endpoints,38404
cce,wire_length_um,5.16759e+06
