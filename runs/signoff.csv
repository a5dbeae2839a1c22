name,figure,value
hds_top_150,bench_bist_cycles,10251
hds_top_150,bench_bist_end_ns,207672
hds_top_150,bench_bist_start_ns,139822
hds_top_150,bench_cycles,32983
hds_top_150,bench_sets_per_cycle,1
hds_top_150,bench_sets_per_cycle_loss,0.775
hds_top_150,bench_workload_cycles,18522
hds_top_150,bench_workload_end_ns,129918
hds_top_150,bench_workload_start_ns,7013
hds_top_150,cell_area_um2,1.16668e+06
hds_top_150,core_area_um2,3.71202e+06
hds_top_150,die_area_um2,3.78904e+06
hds_top_150,excepted_endpoints,5830
hds_top_150,exceptions,14
hds_top_150,hold_slack_ns,0.062194
hds_top_150,max_delays_ns,16.667
hds_top_150,period_ns,6.667
hds_top_150,power_mw,73.0429
hds_top_150,setup_slack_ns,0.04757
hds_top_150,synth_cells,43321
hds_top_150,timed_endpoints,52784
hds_top_150,wire_length_um,4.06258e+06
hds_top_3mm,bench_bist_cycles,10251
hds_top_3mm,bench_bist_end_ns,207672
hds_top_3mm,bench_bist_start_ns,139822
hds_top_3mm,bench_cycles,32983
hds_top_3mm,bench_sets_per_cycle,1
hds_top_3mm,bench_sets_per_cycle_loss,0.775
hds_top_3mm,bench_workload_cycles,18522
hds_top_3mm,bench_workload_end_ns,129918
hds_top_3mm,bench_workload_start_ns,7013
hds_top_3mm,cell_area_um2,1.15249e+06
hds_top_3mm,core_area_um2,2.81999e+06
hds_top_3mm,die_area_um2,4.03758e+06
hds_top_3mm,excepted_endpoints,5830
hds_top_3mm,exceptions,14
hds_top_3mm,hold_slack_ns,0.074146
hds_top_3mm,max_delays_ns,16.667
hds_top_3mm,period_ns,6.667
hds_top_3mm,power_mw,73.3503
hds_top_3mm,setup_slack_ns,0.204104
hds_top_3mm,synth_cells,43321
hds_top_3mm,timed_endpoints,52784
hds_top_3mm,wire_length_um,3.87334e+06
