source $::env(FLOW_DIR)/common/libraries.tcl
read_libraries {slow fast}
read_db $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_cell_choice
set_routing_layers -signal M2-M5 -clock M2-M5
set_wire_rc -clock -layer M5

# a quarter of each layer held back for the detailed router
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt

estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_hold 10

# hold buffers on loaded nets can miss the limits again, in either mode
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $::env(RESULTS_DIR)/route_drc.rpt
save_stage route

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(RESULTS_DIR)/route_paths.txt
