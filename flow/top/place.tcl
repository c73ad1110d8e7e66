source $::env(FLOW_DIR)/top/views.tcl
read_top_libraries slow
read_db $::env(RESULTS_DIR)/pdn.odb
apply_tool_settings
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_cell_choice
set_routing_layers -signal M2-M7

buffer_ports

# buffer_ports passes over inputs under case analysis, and these switch in shift mode
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port -buffer_name ${port}_port -net_name ${port}_port
}

# timing repair took some of these buffers out again, and every port must keep one
set_dont_touch [get_cells {input* output* scan_en_port test_mode_port}]

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

source $::env(FLOW_DIR)/top/scan_stitch.tcl

detailed_placement
estimate_parasitics -placement

# scan_en is held by case analysis, and repairs would leave every SE pin on one net
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(RESULTS_DIR)/place_paths.txt

save_stage place
