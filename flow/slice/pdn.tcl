source $::env(FLOW_DIR)/common/libraries.tcl
read_libraries slow
read_db $::env(RESULTS_DIR)/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps; the M6 straps are the slice's supply pins
# a rail takes its current through the via stacks under the M5 straps, at 17 ohm a cut on
# V1 to V3; at a pitch of 5.4 um the cells beside the remap memories, whose halo holds the
# nearest strap, hung 4.5 um from a stack and dropped 3.9 mV (0.6% allowed is 4.2 mV).
# a pitch of 4.05 um is estimated at 2.8 mV; 2.7 um gave 1.5 mV but crowded M5 in the
# channels of the landing buffer until global routing overflowed.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.05 -offset 0.3 -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# default V5 arrays under the wide M6 straps stand too close for the deck
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch 0.096

# memories: M4 supply pins reached from the M5 straps above them
define_pdn_grid -name memories -macro -cells {fakeram.*} -halo 2 -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
