name,figure,value
cce,bench_rotation_cycles,128
cce,bench_vector_cycles,264
cce,cell_area_um2,655908
cce,core_area_um2,6.19396e+06
cce,die_area_um2,6.34153e+06
cce,die_aspect,4
cce,excepted_endpoints,694
cce,exceptions,13
cce,hold_slack_ns,0.072508
cce,logic_power_mw,65.2223
cce,max_delays_ns,60
cce,period_ns,10
cce,power_mw,141.596
cce,setup_slack_ns,0.274337
cce,synth_cells,51443
cce,timed_endpoints,38362
cce,wire_length_um,5.2583e+06
cce_2x1,bench_rotation_cycles,128
cce_2x1,bench_vector_cycles,264
cce_2x1,cell_area_um2,648341
cce_2x1,core_area_um2,6.21408e+06
cce_2x1,die_area_um2,6.33665e+06
cce_2x1,die_aspect,2.00301
cce_2x1,excepted_endpoints,694
cce_2x1,exceptions,13
cce_2x1,hold_slack_ns,0.083565
cce_2x1,logic_power_mw,63.5332
cce_2x1,max_delays_ns,60
cce_2x1,period_ns,10
cce_2x1,power_mw,139.908
cce_2x1,setup_slack_ns,0.30926
cce_2x1,synth_cells,51443
cce_2x1,timed_endpoints,38386
cce_2x1,wire_length_um,4.71533e+06
