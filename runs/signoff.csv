name,figure,value
huangshan_stm,bench_cycles,28500
huangshan_stm,bench_match_px_per_kcycle,1617
huangshan_stm,cell_area_um2,607169
huangshan_stm,core_area_um2,9.7785e+06
huangshan_stm,die_area_um2,1.00573e+07
huangshan_stm,excepted_endpoints,153
huangshan_stm,exceptions,13
huangshan_stm,hold_slack_ns,0.026679
huangshan_stm,max_delays_ns,8.68
huangshan_stm,period_ns,34.7223
huangshan_stm,power_mw,119.793
huangshan_stm,setup_slack_ns,0.192098
huangshan_stm,synth_cells,20332
huangshan_stm,timed_endpoints,27173
huangshan_stm,wire_length_um,2.48564e+06
stm_lane,bench_cycles,28500
stm_lane,bench_match_px_per_kcycle,1617
stm_lane,cell_area_um2,428480
stm_lane,core_area_um2,1.42447e+06
stm_lane,die_area_um2,1.47772e+06
stm_lane,excepted_endpoints,6
stm_lane,exceptions,6
stm_lane,hold_slack_ns,0.020032
stm_lane,max_delays_ns,8.68
stm_lane,period_ns,8.6806
stm_lane,power_mw,19.1287
stm_lane,setup_slack_ns,0.162893
stm_lane,synth_cells,21801
stm_lane,timed_endpoints,14679
stm_lane,wire_length_um,1.86669e+06
