source $::env(FLOW_DIR)/top/views.tcl
read_top_libraries {slow fast}
read_db $::env(RESULTS_DIR)/cts.odb
apply_tool_settings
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

# With a 20% margin, long spine nets still came out up to 18% over the slew limit once extracted.
# The scan_en tree is built at placement, and only repaired here with its case analysis lifted.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 35 -cap_margin 15
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 20
repair_hold 2

# hold buffers put on long nets can miss the slew limit again
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 35 -cap_margin 15
set_case_analysis 0 [get_ports scan_en]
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
