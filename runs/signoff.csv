name,figure,value
gsu_slice,bench_feature_rows_per_cycle,1
gsu_slice,bench_feature_rows_single_slice_per_cycle,0.21
gsu_slice,bench_sustained_inserts_per_cycle,5.26
gsu_slice,cell_area_um2,8485.17
gsu_slice,core_area_um2,29000
gsu_slice,die_area_um2,29123.7
gsu_slice,excepted_endpoints,0
gsu_slice,exceptions,2
gsu_slice,hold_slack_ns,0.00912
gsu_slice,period_ns,1.25
gsu_slice,power_mw,46.8274
gsu_slice,setup_slack_ns,0.029212
gsu_slice,synth_cells,43831
gsu_slice,timed_endpoints,51374
gsu_slice,wire_length_um,491826
gsu_top,bench_feature_rows_per_cycle,1
gsu_top,bench_feature_rows_single_slice_per_cycle,0.21
gsu_top,bench_sustained_inserts_per_cycle,5.03
gsu_top,cell_area_um2,14829.6
gsu_top,core_area_um2,96649.7
gsu_top,die_area_um2,366876
gsu_top,excepted_endpoints,4777
gsu_top,exceptions,17
gsu_top,hold_slack_ns,0.010068
gsu_top,max_delays_ns,13.75
gsu_top,period_ns,1.25
gsu_top,power_mw,411.009
gsu_top,setup_slack_ns,0.069358
gsu_top,synth_cells,37731
gsu_top,timed_endpoints,102451
gsu_top,wire_length_um,3.9527e+06
