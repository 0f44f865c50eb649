name,figure,value
mds_group,bench_cycles,40522
mds_group,bench_group_samples_per_cycle,4
mds_group,bench_record_cycles,3
mds_group,bench_restart_cycles,13
mds_group,bench_samples_per_cycle,16
mds_group,bench_slow_restart_cycles,11
mds_group,bench_slow_stop_cycles,14
mds_group,bench_stop_cycles,7
mds_group,cell_area_um2,416287
mds_group,core_area_um2,998898
mds_group,die_area_um2,1.02696e+06
mds_group,excepted_endpoints,422
mds_group,exceptions,19
mds_group,hold_slack_ns,0.031495
mds_group,max_delays_ns,50.5
mds_group,period_ns,7
mds_group,power_mw,19.1576
mds_group,setup_slack_ns,0.012927
mds_group,synth_cells,19353
mds_group,timed_endpoints,12490
mds_group,wire_length_um,1.11251e+06
mds_top,bench_cycles,40522
mds_top,bench_group_samples_per_cycle,4
mds_top,bench_record_cycles,3
mds_top,bench_restart_cycles,13
mds_top,bench_samples_per_cycle,16
mds_top,bench_slow_restart_cycles,11
mds_top,bench_slow_stop_cycles,14
mds_top,bench_stop_cycles,7
mds_top,cell_area_um2,760731
mds_top,core_area_um2,5.96418e+06
mds_top,die_area_um2,6.01767e+06
mds_top,excepted_endpoints,2084
mds_top,exceptions,30
mds_top,hold_slack_ns,0.126529
mds_top,max_delays_ns,64.5
mds_top,period_ns,7
mds_top,power_mw,102.352
mds_top,setup_slack_ns,-0.856631
mds_top,synth_cells,30531
mds_top,timed_endpoints,23260
mds_top,wire_length_um,4.40934e+06
