source $::env(FLOW_DIR)/top/views.tcl
read_top_libraries slow
read_db $::env(RESULTS_DIR)/eco.odb

# Decaps of each threshold voltage fill the gaps ahead of fillers. With fillers alone the open rows
# took 2.8 million instances, about seven times as many as the decaps need. The router then checks
# its wires against the decaps' M1 and mends what they break.
filler_placement {DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_SL DECAP*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL FILLER*_ASAP7_75t_R}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

apply_tool_settings
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $::env(RESULTS_DIR)/finish_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_placement

save_stage final

# taps, decaps, fillers and bumps carry no logic
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(RESULTS_DIR)/final.v
