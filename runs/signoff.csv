name,figure,value
eq_lane,bench_accept_cycles,3840
eq_lane,bench_latency_cycles,42
eq_lane,bench_symbol_cycles,3880
eq_lane,cell_area_um2,1.37465e+06
eq_lane,core_area_um2,3.891e+06
eq_lane,die_area_um2,3.92742e+06
eq_lane,excepted_endpoints,0
eq_lane,exceptions,5
eq_lane,hold_slack_ns,0.018211
eq_lane,period_ns,8.695
eq_lane,power_mw,40.7405
eq_lane,setup_slack_ns,-0.931494
eq_lane,synth_cells,65778
eq_lane,timed_endpoints,32033
eq_lane,wire_length_um,6.48395e+06
seward_eq,bench_accept_cycles,3840
seward_eq,bench_latency_cycles,42
seward_eq,bench_symbol_cycles,3880
seward_eq,cell_area_um2,559768
seward_eq,core_area_um2,1.86106e+07
seward_eq,die_area_um2,1.89814e+07
seward_eq,excepted_endpoints,914
seward_eq,exceptions,20
seward_eq,hold_slack_ns,0.085391
seward_eq,max_delays_ns,8
seward_eq,period_ns,8.695
seward_eq,power_mw,206.346
seward_eq,setup_slack_ns,0.283997
seward_eq,synth_cells,20032
seward_eq,timed_endpoints,19779
seward_eq,wire_length_um,3.4215e+06
