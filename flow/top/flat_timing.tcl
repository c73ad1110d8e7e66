source $::env(FLOW_DIR)/common/libraries.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set results $::env(RESULTS_DIR)
set started [clock seconds]

proc fail {message} {
  puts "flat timing $::mode $::corner: $message"
  exit 1
}

foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SDC_FILE} {
  if {![file readable $::env($name)]} {
    fail "can't read $name $::env($name)"
  }
}

# one corner a session, so that clock latencies never mix corners
read_libraries [dict get {SS slow FF fast} $corner]

# both netlists, the slices kept as hierarchy
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
if {![link_design -hier -no_black_boxes $::env(DESIGN)]} {
  fail "$::env(DESIGN) does not link from $::env(TOP_NETLIST) and $::env(SLICE_NETLIST)"
}

set slices [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == $::env(SLICE)" *] {get_full_name $cell}]]
if {![llength $slices]} {
  fail "no instance of $::env(SLICE) in $::env(DESIGN)"
}
set slices_read $slices
if {[info exists ::env(SLICE_INSTANCES)] && [string trim $::env(SLICE_INSTANCES)] ne ""} {
  set slices_read $::env(SLICE_INSTANCES)
}
puts "flat timing $mode $corner: [llength $slices] instances of $::env(SLICE): $slices"

proc read_parasitics {} {
  global slices_read
  read_spef $::env(TOP_SPEF)
  foreach instance $slices_read {
    read_spef -path $instance $::env(SLICE_SPEF)
  }
}

# Parasitics before the SDC, so that the port budgets count from the routed clock tree, and
# again after it, since a port load that the SDC sets is timed right only once they are read anew.
read_parasitics

# Sign-off times the top with the slices as macros, whose registers at_mean_arrival leaves out
# of the mean that the port budgets count from. Linked flat, the slices' registers would join
# that mean, which moved the worst scan output path at SS by 21 ps, so all_registers leaves them
# out while the SDC is read.
proc top_registers {args} {
  global slices
  lmap pin [registers_of_all {*}$args] {
    if {[lindex [split [get_full_name $pin] /] 0] in $slices} continue
    set pin
  }
}

set ::clock_tree_built 1
rename all_registers registers_of_all
rename top_registers all_registers
read_sdc $::env(SDC_FILE)
set references [open $results/references.txt w]
foreach clock [all_clocks] {
  set budget [at_mean_arrival [get_name $clock]]
  set pin [expr {[llength $budget] > 2 ? [get_full_name [lindex $budget end]] : "none"}]
  puts $references "[get_name $clock]\t$pin"
  if {[lindex [split $pin /] 0] in $slices} {
    fail "the port budgets of [get_name $clock] count from $pin inside a slice"
  }
}
close $references
rename all_registers {}
rename registers_of_all all_registers
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_parasitics

# annotation
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set report [open $results/annotation.rpt w]
puts -nonewline $report $annotation
close $report

# Drivers whose net reaches nothing carry no wire and no parasitics (unused carry outputs of
# full adders, unused read bits of the memories). Every other unannotated driver fails the run.
set dangling 0
set missing {}
set partial {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> section]} continue
  set name [string trim $line]
  if {$name eq ""} continue
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  set loads 1
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
    set loads 0
    if {[llength $net]} {
      set loads [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
  }
  if {$section eq "" && !$loads} {
    incr dangling
    continue
  }
  set region [lindex [split $name /] 0]
  if {$region ni $slices} {
    set region $::env(DESIGN)
  }
  if {$section eq ""} {
    dict incr missing $region
  } else {
    dict incr partial $region
  }
}

set failures {}
foreach instance $slices {
  if {$instance ni $slices_read} {
    lappend failures "$instance has no parasitics: no SPEF was read for it"
  }
}
dict for {region count} $missing {
  lappend failures "$region: $count loaded drivers without parasitics"
}
dict for {region count} $partial {
  lappend failures "$region: $count drivers with parasitics in part"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "flat timing $mode $corner: $failure"
  }
  fail "parasitics incomplete (annotation.rpt lists the drivers)"
}
puts "flat timing $mode $corner: parasitics complete, $dangling drivers of unloaded nets left out"

# constraints as linked flat
check_setup -verbose > $results/constraints.rpt

# slack
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
set setup_violators [sta::endpoint_violation_count max]
set hold_violators [sta::endpoint_violation_count min]

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 2 > $results/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 2 > $results/hold_paths.rpt

# the ten worst of each side over all path groups
set worst [open $results/worst_paths.tsv w]
puts $worst "check\trank\tslack_ps\tgroup\tstartpoint\tendpoint"
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  set ranked [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
  set rank 0
  foreach item [lrange $ranked 0 9] {
    lassign $item slack end
    puts $worst [format "%s\t%d\t%.2f\t%s\t%s\t%s" $check [incr rank] $slack [$end path_group] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
close $worst

# worst slack by the level that holds the endpoint
set endpoints {}
foreach pin [sta::endpoints] {
  set region [lindex [split [get_full_name $pin] /] 0]
  if {$region ni $slices} {
    set region $::env(DESIGN)
  }
  dict lappend endpoints $region $pin
}
set regions [open $results/regions.tsv w]
puts $regions "region\tendpoints\tsetup_ps\thold_ps"
set slice_hold ""
foreach region [concat $::env(DESIGN) $slices] {
  set pins [dict get $endpoints $region]
  set row [list $region [llength $pins]]
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -to $pins -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
      lappend row [format %.2f [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]]
    } else {
      lappend row none
    }
  }
  if {$region in $slices && [lindex $row 3] ne "none" && ($slice_hold eq "" || [lindex $row 3] < $slice_hold)} {
    set slice_hold [lindex $row 3]
  }
  puts $regions [join $row \t]
}
close $regions

# run figures
set peak 0
set status [open /proc/self/status]
foreach line [split [read $status] \n] {
  regexp {^VmHWM:\s+(\d+)} $line -> peak
}
close $status

set summary [open $results/summary.tsv w]
puts $summary [join {mode corner setup_wns_ps setup_tns_ps setup_violators hold_wns_ps hold_tns_ps hold_violators
  slice_hold_wns_ps unloaded_drivers seconds peak_mb} \t]
puts $summary [join [list $mode $corner [format %.2f $setup] [format %.2f $setup_tns] $setup_violators \
  [format %.2f $hold] [format %.2f $hold_tns] $hold_violators $slice_hold $dangling \
  [expr {[clock seconds] - $started}] [expr {$peak / 1024}]] \t]
close $summary

puts [format "flat timing %s %s: setup %.2f ps (TNS %.2f, %d ends), hold %.2f ps (TNS %.2f, %d ends), slices' hold %s ps" \
  $mode $corner $setup $setup_tns $setup_violators $hold $hold_tns $hold_violators $slice_hold]
