name,figure,value
eq_lane,bench_accept_cycles,3840
eq_lane,bench_latency_cycles,42
eq_lane,bench_symbol_cycles,3880
eq_lane,cell_area_um2,1.42126e+06
eq_lane,core_area_um2,3.72437e+06
eq_lane,die_area_um2,3.75998e+06
eq_lane,excepted_endpoints,0
eq_lane,exceptions,5
eq_lane,hold_slack_ns,0.070533
eq_lane,period_ns,8.695
eq_lane,power_mw,57.3524
eq_lane,setup_slack_ns,-2.96066
eq_lane,synth_cells,65706
eq_lane,timed_endpoints,31457
eq_lane,wire_length_um,6.47555e+06
