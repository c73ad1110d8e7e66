name,figure,value
gsu_slice,bench_feature_rows_per_cycle,1
gsu_slice,bench_feature_rows_single_slice_per_cycle,0.21
gsu_slice,bench_sustained_inserts_per_cycle,5.03
gsu_slice,cell_area_um2,8190.83
gsu_slice,core_area_um2,26848.1
gsu_slice,die_area_um2,26967.2
gsu_slice,excepted_endpoints,0
gsu_slice,exceptions,2
gsu_slice,hold_slack_ns,0.006203
gsu_slice,period_ns,1.25
gsu_slice,power_mw,46.1908
gsu_slice,setup_slack_ns,0.017149
gsu_slice,synth_cells,44352
gsu_slice,timed_endpoints,50498
gsu_slice,wire_length_um,490129
