source $::env(FLOW_DIR)/common/libraries.tcl
set corner $::env(VIEW_CORNER)

# one corner a session, with the slice's view of the same corner
read_libraries $corner
read_liberty $::env(SLICE_VIEW_LIB)
read_db $::env(RESULTS_DIR)/final.odb
set ::clock_tree_built 1
set ::timing_model 1
read_sdc $::env(SDC_FILE)
read_spef $::env(RESULTS_DIR)/eco.spef

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(DESIGN)_$corner $::env(RESULTS_DIR)/$::env(DESIGN)_$corner.lib
