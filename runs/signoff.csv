name,figure,value
rcmd,bench_coef_per_cycle,7.9968
rcmd,bench_rowqp_latency_cycles,120
rcmd,cell_area_um2,10701.6
rcmd,core_area_um2,23837.1
rcmd,die_area_um2,25209.7
rcmd,excepted_endpoints,1166
rcmd,exceptions,14
rcmd,hold_slack_ns,0.012288
rcmd,max_delays_ns,1
rcmd,period_ns,1
rcmd,power_mw,63.0502
rcmd,setup_slack_ns,0.017785
rcmd,synth_cells,56839
rcmd,timed_endpoints,57364
rcmd,wire_length_um,418878
