lassign $argv top results sdc
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $results

set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# slow corner: LVT first (units, flops), SLVT for late paths, macros last
foreach flavor {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
set macros {fakeram7_128x64 fakeram_256x128}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# hardened blocks below this level, by their slow view where it exists
if {[info exists ::env(SYNTH_BLOCK_LIBS)]} {
  foreach block_lib $::env(SYNTH_BLOCK_LIBS) {
    if {[file exists $block_lib]} {
      read_liberty $block_lib
    }
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# weak cells crowd the pins; scan cells come in by swap after the floorplan
# flops without a scan twin are barred; the asynchronous-clear flop stays for the reset synchronizer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# SLVT is leakier: a higher price keeps its share near a quarter of the cells
set leak_price 0.04
if {[info exists ::env(SYNTH_LEAK_PRICE)]} {
  set leak_price $::env(SYNTH_LEAK_PRICE)
}
set_layout_estimate -figures [list leak_price $leak_price]

# registers as written, so the layout can be checked against the RTL register by register
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# hardened blocks whose RTL is among the sources stay instances
set box_options {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  foreach box $::env(SYNTH_BLACKBOX) {
    lappend box_options -blackbox $box
  }
}
read_rtl -top $top {*}$box_options {*}$sources

# for the cell count by unit: every module keeps its borders
if {[info exists ::env(SYNTH_KEEP_UNITS)] && $::env(SYNTH_KEEP_UNITS)} {
  set_keep_hierarchy -all
}
link_design $top

# clock gates and the test-mode reset selects that the RTL places stay as written
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}
set selects [get_cells -hierarchical -quiet *u_select*]
if {[llength $selects]} {
  set_dont_touch $selects
}

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $results/synth_stages
write_netlist $results/1_synth.v

report_results > $results/synth_results.txt
report_cell_usage > $results/synth_cells.txt
report_estimate > $results/synth_estimate.txt
report_checks -path_count 4 > $results/synth_paths.txt

# share of SLVT cells by count and area
set total 0
set fast 0
set total_area 0.0
set fast_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master]} continue
  set area [get_property $cell area]
  incr total
  set total_area [expr {$total_area + $area}]
  if {[string match *_ASAP7_75t_SL $master]} {
    incr fast
    set fast_area [expr {$fast_area + $area}]
  }
}
set share [open $results/synth_vt.txt w]
puts $share [format "cells %d slvt %d share %.1f%%" $total $fast [expr {100.0 * $fast / max($total, 1)}]]
puts $share [format "area %.1f slvt %.1f share %.1f%%" $total_area $fast_area [expr {100.0 * $fast_area / max($total_area, 1e-9)}]]
close $share
