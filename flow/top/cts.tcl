source $::env(FLOW_DIR)/top/views.tcl
read_top_libraries {slow fast}
read_db $::env(RESULTS_DIR)/place.odb
apply_tool_settings
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_cell_choice
set_routing_layers -signal M2-M7 -clock M4-M7

# the platform prices clock wires at 51 ohm/um, the trunks run on M5 at 19
set_wire_rc -clock -layer M5

# The slices' views give the insertion delay behind their clock pins (max_clock_tree_path), and the
# tree balances the top's registers against the slices' registers with it.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  {*}[options_for top_clock_tree_synthesis]
set_propagated_clock [all_clocks]

set scan_by_leaf 1
source $::env(FLOW_DIR)/top/scan_stitch.tcl

# port budgets now count from the mean arrival of the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# some hops of the new chains lengthen a QN net past the slew limit
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_hold 0
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_clock_skew -include_internal_latency
report_clock_latency
report_clock_latency -include_internal_latency
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(RESULTS_DIR)/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(RESULTS_DIR)/cts_hold_paths.txt

save_stage cts
