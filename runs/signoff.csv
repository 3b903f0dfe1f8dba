name,figure,value
huangshan_stm,bench_cycles,28500
huangshan_stm,bench_match_px_per_kcycle,1617
huangshan_stm,cell_area_um2,614060
huangshan_stm,core_area_um2,9.7785e+06
huangshan_stm,die_area_um2,1.00573e+07
huangshan_stm,excepted_endpoints,157
huangshan_stm,exceptions,13
huangshan_stm,hold_slack_ns,0.039718
huangshan_stm,max_delays_ns,8.68
huangshan_stm,period_ns,34.7223
huangshan_stm,power_mw,119.378
huangshan_stm,setup_slack_ns,0.200948
huangshan_stm,synth_cells,20332
huangshan_stm,timed_endpoints,27175
huangshan_stm,wire_length_um,2.48239e+06
stm_lane,bench_cycles,28500
stm_lane,bench_match_px_per_kcycle,1617
stm_lane,cell_area_um2,429222
stm_lane,core_area_um2,1.41849e+06
stm_lane,die_area_um2,1.47165e+06
stm_lane,excepted_endpoints,6
stm_lane,exceptions,6
stm_lane,hold_slack_ns,0.040838
stm_lane,max_delays_ns,8.68
stm_lane,period_ns,8.6806
stm_lane,power_mw,19.1059
stm_lane,setup_slack_ns,0.248361
stm_lane,synth_cells,21801
stm_lane,timed_endpoints,14679
stm_lane,wire_length_um,1.85362e+06
