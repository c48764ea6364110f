name,figure,value
delgany,bench_bist_cycles,5131
delgany,bench_link_rate_pct,100
delgany,bench_workload_end_ns,39059
delgany,bench_workload_start_ns,13059
delgany,cell_area_um2,1.32032e+06
delgany,core_area_um2,4.105e+06
delgany,die_area_um2,7.57262e+06
delgany,excepted_endpoints,13244
delgany,exceptions,16
delgany,hold_slack_ns,-1.01379
delgany,max_delays_ns,73.511
delgany,period_ns,8.511
delgany,power_mw,110.126
delgany,setup_slack_ns,-1.04363
delgany,synth_cells,75213
delgany,timed_endpoints,66416
delgany,wire_length_um,8.14266e+06
