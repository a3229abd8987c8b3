name,figure,value
rcmd,bench_coef_per_cycle,7.9936
rcmd,bench_rowqp_latency_cycles,120
rcmd,cell_area_um2,10950.2
rcmd,core_area_um2,23837.1
rcmd,die_area_um2,25209.7
rcmd,excepted_endpoints,1180
rcmd,exceptions,19
rcmd,hold_slack_ns,0.010733
rcmd,max_delays_ns,1
rcmd,period_ns,1
rcmd,power_mw,63.4083
rcmd,setup_slack_ns,0.0241
rcmd,synth_cells,58310
rcmd,timed_endpoints,57890
rcmd,wire_length_um,421304
rcmd_1100,bench_coef_per_cycle,7.9936
rcmd_1100,bench_rowqp_latency_cycles,120
rcmd_1100,cell_area_um2,11146.8
rcmd_1100,core_area_um2,23837.1
rcmd_1100,die_area_um2,25209.7
rcmd_1100,excepted_endpoints,1180
rcmd_1100,exceptions,19
rcmd_1100,hold_slack_ns,0.010979
rcmd_1100,max_delays_ns,0.909
rcmd_1100,period_ns,0.909
rcmd_1100,power_mw,69.7988
rcmd_1100,setup_slack_ns,0.032438
rcmd_1100,synth_cells,57475
rcmd_1100,timed_endpoints,57890
rcmd_1100,wire_length_um,417008
rcmd_1100_eco1,bench_coef_per_cycle,7.9936
rcmd_1100_eco1,bench_rowqp_latency_cycles,120
rcmd_1100_eco1,cell_area_um2,10825.9
rcmd_1100_eco1,core_area_um2,23837.1
rcmd_1100_eco1,die_area_um2,25209.7
rcmd_1100_eco1,excepted_endpoints,1180
rcmd_1100_eco1,exceptions,19
rcmd_1100_eco1,hold_slack_ns,0.013174
rcmd_1100_eco1,max_delays_ns,0.909
rcmd_1100_eco1,period_ns,0.909
rcmd_1100_eco1,power_mw,69.2833
rcmd_1100_eco1,setup_slack_ns,0.01768
rcmd_1100_eco1,synth_cells,57905
rcmd_1100_eco1,timed_endpoints,57366
rcmd_1100_eco1,wire_length_um,404872
rcmd_eco1,bench_coef_per_cycle,7.9936
rcmd_eco1,bench_rowqp_latency_cycles,120
rcmd_eco1,cell_area_um2,10659.6
rcmd_eco1,core_area_um2,23837.1
rcmd_eco1,die_area_um2,25209.7
rcmd_eco1,excepted_endpoints,1179
rcmd_eco1,exceptions,19
rcmd_eco1,hold_slack_ns,0.012664
rcmd_eco1,max_delays_ns,1
rcmd_eco1,period_ns,1
rcmd_eco1,power_mw,62.9142
rcmd_eco1,setup_slack_ns,0.029538
rcmd_eco1,synth_cells,55622
rcmd_eco1,timed_endpoints,57366
rcmd_eco1,wire_length_um,409941
