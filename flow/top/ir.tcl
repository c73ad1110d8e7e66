source $::env(FLOW_DIR)/top/views.tcl
read_top_libraries slow
set build $::env(RESULTS_DIR)
set stage $::env(IR_STAGE)
read_db $build/$stage.odb

# resistances as sign-off takes them: the kit gives none above M7, where M7's values are used
set tech [[ord::get_db] getTech]
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401 Pad 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# planned powers: each slice its own figure, the top's logic spread by area over its placed cells,
# or over the taps before placement
set supply $::env(SUPPLY_V)
set block [ord::get_db_block]
set cells {}
set taps {}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "gsu_slice"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(SLICE_MW) * 1e-3}]
  } elseif {[$master isCore] && [$inst isPlaced]} {
    if {[string match TAPCELL* [$master getName]]} {
      lappend taps $inst
    } else {
      lappend cells $inst
      set area [expr {$area + [$master getArea]}]
    }
  }
}
if {[llength $cells] > [llength $taps]} {
  foreach inst $cells {
    set share [expr {[[$inst getMaster] getArea] / $area}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(TOP_MW) * 1e-3 * $share}]
  }
  puts "top power over [llength $cells] placed cells"
} else {
  foreach inst $taps {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(TOP_MW) * 1e-3 / [llength $taps]}]
  }
  puts "top power over [llength $taps] taps"
}

# the feed points that sign-off takes, each a square of the M9 strap's width
set strap_width 1.6
set in [open $::env(BUMP_SOURCES)]
set feeds [read $in]
close $in
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $volts
  if {![regexp "sources\\.$net = \\\[(.*?)\n\\\]" $feeds -> points]} {
    error "no feed points of $net in $::env(BUMP_SOURCES)"
  }
  set sources $build/$stage.$net.vsrc
  set out [open $sources w]
  foreach {-> x y} [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $points] {
    puts $out "$x, $y, $strap_width, $volts"
  }
  close $out
  analyze_power_grid -net $net -vsrc $sources -voltage_file $build/$stage.$net.voltage.csv
}
