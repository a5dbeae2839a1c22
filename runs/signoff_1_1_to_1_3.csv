name,figure,value
hds_top,bench_cycles,20055
hds_top,bench_sets_per_cycle,1
hds_top,bench_sets_per_cycle_loss,0.7748
hds_top,bench_workload_cycles,18517
hds_top,bench_workload_end_ns,161311
hds_top,bench_workload_start_ns,7699
hds_top,cell_area_um2,931417
hds_top,core_area_um2,3.71202e+06
hds_top,die_area_um2,3.78904e+06
hds_top,excepted_endpoints,4860
hds_top,exceptions,14
hds_top,hold_slack_ns,0.022968
hds_top,max_delays_ns,8.333
hds_top,period_ns,8.333
hds_top,power_mw,51.6554
hds_top,setup_slack_ns,1.19338
hds_top,synth_cells,34449
hds_top,timed_endpoints,42806
hds_top,wire_length_um,2.92778e+06
hds_top_eco1,bench_cycles,20055
hds_top_eco1,bench_sets_per_cycle,1
hds_top_eco1,bench_sets_per_cycle_loss,0.7748
hds_top_eco1,bench_workload_cycles,18517
hds_top_eco1,bench_workload_end_ns,161311
hds_top_eco1,bench_workload_start_ns,7699
hds_top_eco1,cell_area_um2,974418
hds_top_eco1,core_area_um2,3.71202e+06
hds_top_eco1,die_area_um2,3.78904e+06
hds_top_eco1,excepted_endpoints,4268
hds_top_eco1,exceptions,14
hds_top_eco1,hold_slack_ns,0.067497
hds_top_eco1,max_delays_ns,8.333
hds_top_eco1,period_ns,8.333
hds_top_eco1,power_mw,63.7646
hds_top_eco1,setup_slack_ns,0.808019
hds_top_eco1,synth_cells,39018
hds_top_eco1,timed_endpoints,42136
hds_top_eco1,wire_length_um,3.27586e+06
hds_top_eco2,bench_cycles,20055
hds_top_eco2,bench_sets_per_cycle,1
hds_top_eco2,bench_sets_per_cycle_loss,0.7748
hds_top_eco2,bench_workload_cycles,18517
hds_top_eco2,bench_workload_end_ns,161311
hds_top_eco2,bench_workload_start_ns,7699
hds_top_eco2,cell_area_um2,931417
hds_top_eco2,core_area_um2,3.71202e+06
hds_top_eco2,die_area_um2,3.78904e+06
hds_top_eco2,excepted_endpoints,4862
hds_top_eco2,exceptions,14
hds_top_eco2,hold_slack_ns,0.022908
hds_top_eco2,max_delays_ns,8.333
hds_top_eco2,period_ns,8.333
hds_top_eco2,power_mw,51.6631
hds_top_eco2,setup_slack_ns,1.19338
hds_top_eco2,synth_cells,34413
hds_top_eco2,timed_endpoints,42812
hds_top_eco2,wire_length_um,2.93117e+06
