source $::env(FLOW_DIR)/common/libraries.tcl
read_libraries slow
read_db $::env(RESULTS_DIR)/pdn.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_cell_choice
set_routing_layers -signal M2-M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_width [expr {double([[$block getCoreArea] dx]) / $dbu}]

proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

proc macro_edges {master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set left 1e9
  set right 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set box [$inst getBBox]
      set left [expr {min($left, double([$box xMin]) / $dbu)}]
      set right [expr {max($right, double([$box xMax]) / $dbu)}]
    }
  }
  list $left $right
}

# share a stretch of the lower edge among port groups in proportion to their size
proc spread_pins {begin end groups} {
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set x $begin
  foreach group $groups {
    set next [expr {$x + ($end - $begin) * [llength $group] / double($total)}]
    set_io_pin_constraint -pin_names $group -region [format "bottom:%.2f-%.2f" $x $next]
    set x $next
  }
}

# every signal pin on the lower edge, in the order of the top's data flow: the read bus and the
# feature stream below the landing buffer, the crossbars below the remap tables, then the rest
set read_bus [ports r_valid r_data* r_id* r_resp* r_last]
set feature [ports feat_*]
set crossbar [ports xbar_*]
set edge [ports edge_*]
set read_request [ports ar_*]
set seed [ports seed_*]
set control [ports clk rst_n slice_id* scan_* cfg_* ctl_* sts_*]

set corner 1.0
set landing_right [lindex [macro_edges fakeram_256x128] 1]
set remap_right [lindex [macro_edges fakeram7_128x64] 1]
spread_pins $corner $landing_right [list $read_bus $feature]
spread_pins $landing_right $remap_right [list $crossbar]
spread_pins $remap_right [expr {$core_width - $corner}] [list $edge $read_request $seed $control]
place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance $corner

global_placement -timing_driven -routability_driven -density 0.6

source $::env(FLOW_DIR)/common/scan_stitch.tcl

# every input that switches meets a buffer first, as sign-off asks of a block's ports
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L

# timing repair would take some of these out again
set_dont_touch [get_cells input*]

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
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $::env(RESULTS_DIR)/place_paths.txt

save_stage place
