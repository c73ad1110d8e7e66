set work $::env(FLAT_IR_DIR)
foreach lef $::env(FLAT_IR_LEFS) {
  read_lef $lef
}
read_def $work/flat.def

# resistances as sign-off takes them: the kit gives none above M7, where M7's values are used
set tech [[ord::get_db] getTech]
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401 Pad 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# cell powers, already scaled
set block [ord::get_db_block]
set table [open $work/power.tsv]
gets $table
set count 0
set total 0.0
while {[gets $table line] >= 0} {
  lassign [split $line \t] name group watts
  if {[$block findInst $name] eq "NULL"} {
    error "no instance $name ($group) in the merged layout"
  }
  set_pdnsim_inst_power -inst $name -power $watts
  incr count
  set total [expr {$total + $watts}]
}
close $table
if {$count != [llength [$block getInsts]]} {
  error "[llength [$block getInsts]] instances, but $count have a power"
}
puts [format "powers of %d instances, %.2f mW" $count [expr {$total * 1e3}]]

set supply $::env(SUPPLY_V)
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $work/$net.vsrc -error_file $work/$net.errors \
    -voltage_file $work/$net.voltage.csv
}
