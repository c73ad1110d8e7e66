source $::env(FLOW_DIR)/common/libraries.tcl
read_libraries {slow fast}
read_db $::env(RESULTS_DIR)/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# fillers only: decaps dropped in after routing can break spacing to the wires
filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL FILLER*_ASAP7_75t_R}
global_connect
check_placement

save_stage final
