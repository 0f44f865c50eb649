name,figure,value
mds_group,bench_cycles,39741
mds_group,bench_group_samples_per_cycle,4
mds_group,bench_record_cycles,3
mds_group,bench_restart_cycles,13
mds_group,bench_samples_per_cycle,16
mds_group,bench_slow_restart_cycles,11
mds_group,bench_slow_stop_cycles,13
mds_group,bench_stop_cycles,7
mds_group,cell_area_um2,422314
mds_group,core_area_um2,960075
mds_group,die_area_um2,988000
mds_group,excepted_endpoints,380
mds_group,exceptions,18
mds_group,hold_slack_ns,-2.65441
mds_group,max_delays_ns,50.5
mds_group,period_ns,7
mds_group,power_mw,19.8221
mds_group,setup_slack_ns,-1.16766
mds_group,synth_cells,19323
mds_group,timed_endpoints,14855
mds_group,wire_length_um,1.12739e+06
