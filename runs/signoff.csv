name,figure,value
esker_ec,bench_cycles,27360
esker_ec,bench_symbols_per_cycle,1.9939
esker_ec,bench_workload_end_ns,27813.9
esker_ec,bench_workload_start_ns,2371.3
esker_ec,cell_area_um2,7368.67
esker_ec,core_area_um2,27170.1
esker_ec,die_area_um2,28973.4
esker_ec,excepted_endpoints,1197
esker_ec,exceptions,34
esker_ec,hold_slack_ns,0.005514
esker_ec,max_delays_ns,1.1
esker_ec,period_ns,1.111
esker_ec,power_mw,154.478
esker_ec,setup_slack_ns,0.017881
esker_ec,synth_cells,50565
esker_ec,timed_endpoints,32597
esker_ec,wire_length_um,392861
esker_ec_b0,bench_cycles,27360
esker_ec_b0,bench_symbols_per_cycle,1.9939
esker_ec_b0,bench_workload_end_ns,27813.9
esker_ec_b0,bench_workload_start_ns,2371.3
esker_ec_b0,cell_area_um2,7408.52
esker_ec_b0,cells_changed,507
esker_ec_b0,core_area_um2,27170.1
esker_ec_b0,die_area_um2,28973.4
esker_ec_b0,excepted_endpoints,1197
esker_ec_b0,exceptions,34
esker_ec_b0,hold_slack_ns,0.003961
esker_ec_b0,max_delays_ns,1.1
esker_ec_b0,period_ns,1.111
esker_ec_b0,power_mw,152.482
esker_ec_b0,setup_slack_ns,0.010843
esker_ec_b0,synth_cells,50261
esker_ec_b0,timed_endpoints,32329
esker_ec_b0,wire_length_um,393437
esker_ec_c0,bench_cycles,27360
esker_ec_c0,bench_symbols_per_cycle,1.9939
esker_ec_c0,bench_workload_end_ns,27813.9
esker_ec_c0,bench_workload_start_ns,2371.3
esker_ec_c0,cell_area_um2,7805.56
esker_ec_c0,core_area_um2,27077
esker_ec_c0,die_area_um2,28875.4
esker_ec_c0,excepted_endpoints,1198
esker_ec_c0,exceptions,34
esker_ec_c0,hold_slack_ns,0.005149
esker_ec_c0,max_delays_ns,1.1
esker_ec_c0,period_ns,1.111
esker_ec_c0,power_mw,78.1042
esker_ec_c0,setup_slack_ns,0.014686
esker_ec_c0,synth_cells,50143
esker_ec_c0,timed_endpoints,33009
esker_ec_c0,wire_length_um,389100
esker_ec_c1,bench_cycles,27360
esker_ec_c1,bench_symbols_per_cycle,1.9939
esker_ec_c1,bench_workload_end_ns,27813.9
esker_ec_c1,bench_workload_start_ns,2371.3
esker_ec_c1,cell_area_um2,7805.56
esker_ec_c1,core_area_um2,27077
esker_ec_c1,die_area_um2,28875.4
esker_ec_c1,excepted_endpoints,1202
esker_ec_c1,exceptions,34
esker_ec_c1,hold_slack_ns,0.005128
esker_ec_c1,max_delays_ns,1.1
esker_ec_c1,period_ns,1.111
esker_ec_c1,power_mw,78.1049
esker_ec_c1,setup_slack_ns,0.014699
esker_ec_c1,synth_cells,50444
esker_ec_c1,timed_endpoints,33013
esker_ec_c1,wire_length_um,389576
