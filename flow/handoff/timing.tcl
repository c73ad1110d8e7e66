source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/handoff/reads.tcl
set design $::env(DESIGN)
set mode $::env(MODE)
set corners {slow fast}

# kit views, outside the count, since the memories' one view is read again at each corner
read_physical_views
if {[info exists ::env(SLICE_LIB)]} {
  source $::env(FLOW_DIR)/top/views.tcl
  read_top_libraries $corners
  read_checked $::env(SLICE_LEF) {read_lef $::env(SLICE_LEF)}
} else {
  read_libraries $corners
}

# netlist
read_checked $::env(NETLIST) {
  read_verilog $::env(NETLIST)
  link_design $design
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "handoff timing $design $mode: $::env(NETLIST) does not link"
  exit 1
}

# every input on a net, and a driver on every net with loads
set open_inputs {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    if {[$pin getIoType] eq "INPUT" && [$pin getNet] eq "NULL"} {
      lappend open_inputs "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
set driven 0
set undriven {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set drivers 0
  set loads 0
  foreach pin [$net getITerms] {
    switch [$pin getIoType] {
      OUTPUT {incr drivers}
      INPUT {incr loads}
      INOUT {incr drivers; incr loads}
    }
  }
  foreach port [$net getBTerms] {
    switch [$port getIoType] {
      INPUT {incr drivers}
      OUTPUT {incr loads}
      INOUT {incr drivers; incr loads}
    }
  }
  if {$drivers} {
    incr driven
  } elseif {$loads} {
    lappend undriven [$net getName]
  }
}
if {[llength $open_inputs]} {
  lappend faults "$::env(NETLIST): [llength $open_inputs] inputs on no net, first [lindex $open_inputs 0]"
}
if {[llength $undriven]} {
  lappend faults "$::env(NETLIST): [llength $undriven] loaded nets without a driver, first [lindex $undriven 0]"
}

# The first timing update is made here, outside the count. At the top, the slice's timing model
# warns there of its pins that are tied or share a net, which is the design and no fault of a file.
worst_slack -max

# parasitics, one extraction for both corners
read_checked $::env(SPEF) {
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
  }
}

# Drivers of nets that reach nothing carry no parasitics (unused outputs of adders and memories).
# Every other unannotated driver is a fault, as is a line of the report that names no driver.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unloaded 0
set netless 0
set missing {}
set partial {}
set section ""
set headings 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line -> section]} {
    incr headings
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  set driver [$block findITerm $name]
  if {$driver eq "NULL"} {
    set driver [$block findBTerm $name]
  }
  if {$driver eq "NULL"} {
    lappend faults "$::env(SPEF): the annotation report names $name, which is no pin or port"
    continue
  }
  set net [$driver getNet]
  set loads 0
  if {$net eq "NULL"} {
    incr netless
  } else {
    foreach pin [$net getITerms] {
      if {[$pin getIoType] in {INPUT INOUT}} {
        incr loads
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] in {OUTPUT INOUT}} {
        incr loads
      }
    }
  }
  if {$section ne ""} {
    lappend partial $name
  } elseif {$loads} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
if {$headings != 2} {
  lappend faults "$::env(SPEF): the annotation report has $headings of its 2 counts"
}
if {[llength $missing]} {
  lappend faults "$::env(SPEF): [llength $missing] loaded drivers without parasitics, first [lindex $missing 0]"
}
if {[llength $partial]} {
  lappend faults "$::env(SPEF): [llength $partial] drivers with parasitics in part, first [lindex $partial 0]"
}
set annotated [expr {$driven - ($unloaded - $netless) - [llength $missing] - [llength $partial]}]
puts "handoff timing $design $mode: $driven driven nets, $annotated annotated, $unloaded unloaded drivers\
  ($netless on no net) without parasitics"

# constraints
read_checked $::env(SDC_FILE) {read_sdc $::env(SDC_FILE)}

# the SDC for the timing views must be the same file less its set_driving_cell lines
proc sdc_lines {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  return $lines
}
set with_drivers [sdc_lines $::env(SDC_FILE)]
set drivers [llength [lsearch -all -regexp $with_drivers {^set_driving_cell }]]
if {!$drivers} {
  lappend faults "$::env(SDC_FILE): no set_driving_cell"
}
set without [sdc_lines $::env(MODEL_SDC_FILE)]

# The port budgets count from the register nearest the mean clock arrival, which each file's session
# picks on its own. Without the driving cells, two registers within a fraction of a picosecond of each
# other can trade places, which moves no budget. So a line may differ in its reference pin alone, where
# both pins' clocks arrive within reference_tolerance ps of each other, early and late.
set reference_tolerance 1.0
proc reference_pin {line} {
  if {[regexp {^(.* -reference_pin \[get_pins \{)([^\}]+)(\}\].*)$} $line -> head pin tail]} {
    return [list "$head*$tail" $pin]
  }
  return {}
}
proc clock_arrivals {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    return {}
  }
  list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}
set kept [lsearch -all -inline -not -regexp $with_drivers {^set_driving_cell }]
if {[llength [lsearch -all -regexp $without {^set_driving_cell }]]} {
  lappend faults "$::env(MODEL_SDC_FILE): still sets driving cells"
} elseif {[llength $kept] != [llength $without]} {
  lappend faults "$::env(MODEL_SDC_FILE): [llength $without] lines, against [llength $kept] in\
    $::env(SDC_FILE) without its set_driving_cell lines"
} else {
  set pairs {}
  set other 0
  foreach line $kept model_line $without {
    if {$line eq $model_line} continue
    set a [reference_pin $line]
    set b [reference_pin $model_line]
    if {![llength $a] || ![llength $b] || [lindex $a 0] ne [lindex $b 0]} {
      if {!$other} {
        lappend faults "$::env(MODEL_SDC_FILE): differs from $::env(SDC_FILE) in more than its\
          set_driving_cell lines and reference pins, first at '$model_line'"
      }
      incr other
      continue
    }
    dict incr pairs "[lindex $a 1] [lindex $b 1]"
  }
  dict for {pair count} $pairs {
    lassign $pair pin model_pin
    set times [clock_arrivals $pin]
    set model_times [clock_arrivals $model_pin]
    if {![llength $times] || ![llength $model_times]} {
      lappend faults "$::env(MODEL_SDC_FILE): reference pin $model_pin or $pin is not in the netlist"
      continue
    }
    set gap [expr {max(abs([lindex $times 0] - [lindex $model_times 0]), abs([lindex $times 1] - [lindex $model_times 1]))}]
    if {$gap > $reference_tolerance} {
      lappend faults [format "%s: %d budgets count from %s, %.2f ps away from %s in %s" $::env(MODEL_SDC_FILE) \
        $count $model_pin $gap $pin $::env(SDC_FILE)]
    } else {
      puts [format "handoff timing %s %s: %d budgets count from %s without drivers and from %s with them,\
        whose clocks arrive %.2f ps apart" $design $mode $count $model_pin $pin $gap]
    }
  }
}

# slack, for information
set rows {}
foreach corner $corners {
  if {[catch {list [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]} slacks]} {
    lappend faults "slack at $corner: $slacks"
    continue
  }
  lassign $slacks setup hold
  puts [format "handoff timing %s %s %s: setup %.1f ps, hold %.1f ps" $design $mode $corner $setup $hold]
  lappend rows [list $design $mode $corner [format %.1f $setup] [format %.1f $hold] $driven $annotated $unloaded $drivers]
}

exit_on_faults "handoff timing $design $mode"
set report [open $::env(REPORT).part w]
puts $report [join {design mode corner setup_ps hold_ps driven_nets annotated unloaded driving_cells} \t]
foreach row $rows {
  puts $report [join $row \t]
}
close $report
file rename -force $::env(REPORT).part $::env(REPORT)
