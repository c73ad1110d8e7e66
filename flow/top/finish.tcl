source $::env(FLOW_DIR)/top/views.tcl
read_top_libraries slow
read_db $::env(RESULTS_DIR)/eco.odb

# fillers in the spine rows beside the taps; decaps after routing can break spacing to the wires
filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL FILLER*_ASAP7_75t_R}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

save_stage final

# taps, fillers and bumps carry no logic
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
