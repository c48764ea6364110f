name,figure,value
delgany,bench_bist_cycles,5131
delgany,bench_link_rate_pct,100
delgany,bench_workload_end_ns,39059
delgany,bench_workload_start_ns,13059
delgany,cell_area_um2,1.3642e+06
delgany,core_area_um2,4.105e+06
delgany,die_area_um2,7.57262e+06
delgany,excepted_endpoints,15310
delgany,exceptions,17
delgany,hold_slack_ns,0.033809
delgany,max_delays_ns,90.533
delgany,period_ns,8.511
delgany,power_mw,110.139
delgany,setup_slack_ns,0.090524
delgany,synth_cells,74931
delgany,timed_endpoints,66264
delgany,wire_length_um,7.92334e+06
