source $::env(FLOW_DIR)/top/views.tcl
read_top_libraries {slow fast}
read_db $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_cell_choice

# signals stop at M7; M8, M9 and the bumps carry supply only
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $::env(RESULTS_DIR)/route_congestion.rpt
estimate_parasitics -global_routing

# long spine nets come out slower once extracted: keep a margin on the slew limit
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
report_tns
report_wns
report_worst_slack -min

detailed_route -output_drc $::env(RESULTS_DIR)/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_placement

# saved ahead of extraction, which drops the router's patches
save_stage route

# timed on the extracted wires, with port budgets from the routed tree's mean arrival
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/route.spef
}
read_sdc $::env(SDC_FILE)
report_tns
report_wns
report_worst_slack -min
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(RESULTS_DIR)/route_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(RESULTS_DIR)/route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS_DIR)/route_limits.txt
