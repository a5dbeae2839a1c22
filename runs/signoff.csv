name,figure,value
hds_top_150,bench_cycles,20246
hds_top_150,bench_sets_per_cycle,1
hds_top_150,bench_sets_per_cycle_loss,0.775
hds_top_150,bench_workload_cycles,18522
hds_top_150,bench_workload_end_ns,129918
hds_top_150,bench_workload_start_ns,7013
hds_top_150,cell_area_um2,996971
hds_top_150,core_area_um2,3.71202e+06
hds_top_150,die_area_um2,3.78904e+06
hds_top_150,excepted_endpoints,4892
hds_top_150,exceptions,14
hds_top_150,hold_slack_ns,0.069023
hds_top_150,max_delays_ns,16.667
hds_top_150,period_ns,6.667
hds_top_150,power_mw,70.8003
hds_top_150,setup_slack_ns,0.305176
hds_top_150,synth_cells,35932
hds_top_150,timed_endpoints,45526
hds_top_150,wire_length_um,3.02713e+06
