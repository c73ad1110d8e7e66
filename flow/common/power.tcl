source $::env(FLOW_DIR)/common/libraries.tcl

set design $::env(DESIGN)
set results $::env(RESULTS_DIR)

proc fail {message} {
  puts "power $::design: $message"
  exit 1
}

set inputs [list $::env(NETLIST) $::env(SPEF) {*}$::env(EXTRA_LIBERTY)]
set tables {}
foreach item $::env(ACTIVITY) {
  if {![regexp {^([\w.-]+)=(.+)$} $item -> label path]} {
    fail "activity entry $item is not LABEL=TABLE"
  }
  dict set tables $label $path
  lappend inputs $path
}
if {![dict size $tables]} {
  fail "no activity table given"
}
foreach path $inputs {
  if {![file readable $path]} {
    fail "can't read $path"
  }
}

# the corner of the sign-off power figures
read_libraries typical
foreach path $::env(EXTRA_LIBERTY) {
  read_liberty $path
}
if {[catch {
  read_verilog $::env(NETLIST)
  set linked [link_design -no_black_boxes $design]
} message]} {
  fail "netlist: $message"
}
if {!$linked} {
  fail "$design does not link"
}
if {[catch {read_spef $::env(SPEF)} message]} {
  fail "parasitics: $message"
}

# Port drivers and loads as the functional constraints set them. No clock is defined, so every
# pin, the clock network's included, takes its activity from the simulation alone.
set_cmd_units -time ns -capacitance fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set nets [get_nets *]
set leaf_pins 0
foreach net $nets {
  incr leaf_pins [llength [get_pins -quiet -of_objects $net]]
}
set memories [get_cells -quiet -filter "ref_name =~ fakeram*" *]

dict for {label path} $tables {
  set activity {}
  set handle [open $path]
  if {[gets $handle] ne "net\tdensity_per_ns\tduty"} {
    fail "$path: header is not net, density_per_ns, duty"
  }
  set line_number 1
  while {[gets $handle line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]]
        || ![string is double -strict [lindex $fields 2]]} {
      fail "$path:$line_number: unreadable line"
    }
    dict set activity [lindex $fields 0] [lrange $fields 1 2]
  }
  close $handle

  # every net with a pin takes its simulated activity, and every input port its own
  set missing {}
  set found 0
  set annotated 0
  foreach net $nets {
    set pins [get_pins -quiet -of_objects $net]
    if {![llength $pins]} continue
    set name [get_full_name $net]
    if {![dict exists $activity $name]} {
      lappend missing $name
      continue
    }
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pins -density $density -duty $duty
    incr found
    incr annotated [llength $pins]
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![dict exists $activity $name]} {
      lappend missing $name
      continue
    }
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }
  if {[llength $missing]} {
    foreach name [lrange [lsort $missing] 0 19] {
      puts "power $design $label: no activity for $name"
    }
    fail "$label: [llength $missing] nets and ports without activity in $path"
  }

  set handle [open $results/$label.annotation.tsv w]
  puts $handle "nets\tnets_annotated\tpins\tpins_annotated"
  puts $handle "[llength $nets]\t$found\t$leaf_pins\t$annotated"
  close $handle

  with_output_to_variable report {report_power -digits 6}
  set handle [open $results/$label.report.txt w]
  puts -nonewline $handle $report
  close $handle

  # the share of cycles in which each memory is enabled
  set handle [open $results/$label.memories.tsv w]
  puts $handle "instance\tmaster\tenable_duty"
  foreach cell $memories {
    set pin [get_pins [get_full_name $cell]/ce_in]
    lassign [get_property $pin activity] density duty origin
    if {$origin ne "user"} {
      fail "$label: enable of [get_full_name $cell] has no simulated activity"
    }
    puts $handle [join [list [get_full_name $cell] [get_property $cell ref_name] $duty] \t]
  }
  close $handle
  puts "power $design $label: $found nets, $annotated pins annotated"
}

# written last, so that it stands only after a whole session
set handle [open $results/labels.tsv w]
puts $handle "label\ttable"
dict for {label path} $tables {
  puts $handle "$label\t$path"
}
close $handle
