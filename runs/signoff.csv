name,figure,value
cce,bench_rotation_cycles,128
cce,bench_vector_cycles,264
cce,cell_area_um2,653337
cce,core_area_um2,6.19396e+06
cce,die_area_um2,6.34153e+06
cce,die_aspect,4
cce,excepted_endpoints,694
cce,exceptions,13
cce,hold_slack_ns,0.064238
cce,logic_power_mw,63.9228
cce,max_delays_ns,60
cce,period_ns,10
cce,power_mw,140.297
cce,setup_slack_ns,0.036411
cce,synth_cells,51750
cce,timed_endpoints,38334
cce,wire_length_um,5.1893e+06
cce_2x1,bench_rotation_cycles,128
cce_2x1,bench_vector_cycles,264
cce_2x1,cell_area_um2,648045
cce_2x1,core_area_um2,6.21408e+06
cce_2x1,die_area_um2,6.33665e+06
cce_2x1,die_aspect,2.00301
cce_2x1,excepted_endpoints,694
cce_2x1,exceptions,13
cce_2x1,hold_slack_ns,0.087451
cce_2x1,logic_power_mw,63.4641
cce_2x1,max_delays_ns,60
cce_2x1,period_ns,10
cce_2x1,power_mw,139.839
cce_2x1,setup_slack_ns,0.661662
cce_2x1,synth_cells,51750
cce_2x1,timed_endpoints,38340
cce_2x1,wire_length_um,4.6689e+06
