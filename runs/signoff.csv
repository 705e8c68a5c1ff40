name,figure,value
eq_lane,bench_accept_cycles,3840
eq_lane,bench_latency_cycles,42
eq_lane,bench_symbol_cycles,3880
eq_lane,cell_area_um2,1.37171e+06
eq_lane,core_area_um2,3.891e+06
eq_lane,die_area_um2,3.92742e+06
eq_lane,excepted_endpoints,646
eq_lane,exceptions,14
eq_lane,hold_slack_ns,0.075039
eq_lane,multicycles,15
eq_lane,period_ns,8.695
eq_lane,power_mw,39.3987
eq_lane,setup_slack_ns,-0.40338
eq_lane,synth_cells,65925
eq_lane,timed_endpoints,32096
eq_lane,wire_length_um,6.07897e+06
seward_eq,bench_accept_cycles,3840
seward_eq,bench_latency_cycles,42
seward_eq,bench_symbol_cycles,3880
seward_eq,cell_area_um2,572445
seward_eq,core_area_um2,1.86106e+07
seward_eq,die_area_um2,1.89814e+07
seward_eq,excepted_endpoints,946
seward_eq,exceptions,22
seward_eq,hold_slack_ns,0.086031
seward_eq,max_delays_ns,8
seward_eq,period_ns,8.695
seward_eq,power_mw,201.269
seward_eq,setup_slack_ns,0.341666
seward_eq,synth_cells,20029
seward_eq,timed_endpoints,19757
seward_eq,wire_length_um,3.50142e+06
