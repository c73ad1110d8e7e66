name,figure,value
gsu_slice,bench_feature_rows_per_cycle,1
gsu_slice,bench_feature_rows_single_slice_per_cycle,0.21
gsu_slice,bench_sustained_inserts_per_cycle,5.29
gsu_slice,cell_area_um2,8485.17
gsu_slice,core_area_um2,29000
gsu_slice,die_area_um2,29123.7
gsu_slice,excepted_endpoints,0
gsu_slice,exceptions,2
gsu_slice,hold_slack_ns,0.00912
gsu_slice,period_ns,1.25
gsu_slice,power_mw,46.8261
gsu_slice,setup_slack_ns,0.029212
gsu_slice,synth_cells,43831
gsu_slice,timed_endpoints,51374
gsu_slice,wire_length_um,491826
gsu_top,bench_feature_rows_per_cycle,1
gsu_top,bench_feature_rows_single_slice_per_cycle,0.21
gsu_top,bench_sustained_inserts_per_cycle,5.29
gsu_top,cell_area_um2,15173.6
gsu_top,core_area_um2,96649.7
gsu_top,die_area_um2,366876
gsu_top,excepted_endpoints,4798
gsu_top,exceptions,17
gsu_top,hold_slack_ns,0.010031
gsu_top,max_delays_ns,13.75
gsu_top,period_ns,1.25
gsu_top,power_mw,417.825
gsu_top,setup_slack_ns,0.039963
gsu_top,synth_cells,37673
gsu_top,timed_endpoints,102447
gsu_top,wire_length_um,3.79937e+06
