source $::env(FLOW_DIR)/common/libraries.tcl

set design $::env(DESIGN)
set level $::env(LEVEL)
set corner $::env(CORNER)
set results $::env(RESULTS_DIR)
set started [clock seconds]

proc fail {message} {
  puts "clock report $::level $::corner: $message"
  exit 1
}

proc note {message} {
  puts "clock report $::level $::corner: $message"
}

# the top is timed flat when the slice's netlist is given
set flat [expr {[info exists ::env(SLICE)] && $::env(SLICE) ne ""}]
set inputs {NETLIST SPEF SDC_FILE}
if {$flat} {
  lappend inputs SLICE_NETLIST SLICE_SPEF
}
foreach name $inputs {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "can't read $name [expr {[info exists ::env($name)] ? $::env($name) : {(not set)}}]"
  }
}

# one corner a session
read_libraries [dict get {SS slow FF fast} $corner]

if {[catch {
  read_verilog $::env(NETLIST)
  if {$flat} {
    read_verilog $::env(SLICE_NETLIST)
    set linked [link_design -hier -no_black_boxes $design]
  } else {
    set linked [link_design -no_black_boxes $design]
  }
} message]} {
  fail "netlist: $message"
}
if {!$linked} {
  fail "$design does not link"
}

set slices {}
if {$flat} {
  set slices [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == $::env(SLICE)" *] {get_full_name $cell}]]
  if {![llength $slices]} {
    fail "no instance of $::env(SLICE) in $design"
  }
  note "[llength $slices] instances of $::env(SLICE): $slices"
}

proc region_of {name} {
  set head [lindex [split $name /] 0]
  if {$head in $::slices} {
    return $head
  }
  return $::design
}

proc read_parasitics {} {
  global flat slices
  read_spef $::env(SPEF)
  if {$flat} {
    foreach instance $slices {
      read_spef -path $instance $::env(SLICE_SPEF)
    }
  }
}

# parasitics before and after the SDC, as flat timing reads them
if {[catch read_parasitics message]} {
  fail "parasitics: $message"
}

# Linked flat, the slices' registers would join the mean arrival that the port budgets count
# from, which sign-off leaves out, so all_registers skips them while the SDC is read.
proc top_registers {args} {
  global slices
  lmap pin [registers_of_all {*}$args] {
    if {[lindex [split [get_full_name $pin] /] 0] in $slices} continue
    set pin
  }
}

set ::clock_tree_built 1
if {$flat} {
  rename all_registers registers_of_all
  rename top_registers all_registers
}
set sdc_failed [catch {read_sdc $::env(SDC_FILE)} message]
if {$flat} {
  rename all_registers {}
  rename registers_of_all all_registers
}
if {$sdc_failed} {
  fail "constraints: $message"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
if {[catch read_parasitics message]} {
  fail "parasitics: $message"
}

set clocks [lsort [lmap clock [all_clocks] {
  if {[$clock is_virtual]} continue
  get_name $clock
}]]
if {![llength $clocks]} {
  fail "no clock in $::env(SDC_FILE)"
}

# sinks: register and memory clock pins, and the clock inputs of the clock gates
set memories {}
foreach master $macro_masters {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
    dict set memories [get_full_name $cell] 1
  }
}
set sinks {}
set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
  set instance [get_full_name [get_cells -of_objects $pin]]
  dict set sinks $pin [expr {[dict exists $memories $instance] ? "macro" : "register"}]
  dict set clock_pin_of $instance [get_full_name $pin]
}
set launch_pins [dict keys $sinks]
set clock_gates {}
foreach cell [get_cells -quiet -hierarchical -filter "is_clock_gate == 1" *] {
  dict set clock_gates [get_full_name $cell] 1
  foreach pin [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"] {
    dict set sinks $pin gate
  }
}
note "[dict size $sinks] sinks, [dict size $memories] of them memories"

# Latency of the rising edge at a pin, early and late, by clock. A clock that reaches the pin
# inverted counts from its falling edge.
proc pin_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock mark]} continue
      set edge [lindex [[get_clocks $clock] waveform] [expr {$mark eq "^" ? 0 : 1}]]
      set time [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
      if {[dict exists $found $clock $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
      }
      dict set found $clock $side $time
    }
    $paths finish
  }
  return $found
}

# arrivals
set unclocked {}
set latencies {}
set sink_latency {}
dict for {pin kind} $sinks {
  set name [get_full_name $pin]
  set found [pin_latency $pin]
  if {![dict size $found]} {
    lappend unclocked $name
    continue
  }
  dict for {clock sides} $found {
    if {![dict exists $sides min] || ![dict exists $sides max]} {
      lappend unclocked $name
      continue
    }
    dict lappend latencies $clock [list $name $kind [dict get $sides min] [dict get $sides max]]
    dict set sink_latency $name $clock [list [dict get $sides min] [dict get $sides max]]
  }
}
if {[llength $unclocked]} {
  foreach name [lrange [lsort $unclocked] 0 19] {
    note "no clock arrives at $name"
  }
  fail "[llength $unclocked] sinks without a clock arrival"
}
foreach clock $clocks {
  if {![dict exists $latencies $clock]} {
    fail "$clock reaches no register, memory or clock gate"
  }
}

# clock networks and their parasitics
set network {}
foreach clock $clocks {
  dict set network $clock [get_fanout -from [[get_clocks $clock] sources] -flat]
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  dict set unannotated $name 1
}
set bare {}
dict for {clock pins} $network {
  foreach pin $pins {
    if {[dict exists $unannotated [get_full_name $pin]]} {
      lappend bare [get_full_name $pin]
    }
  }
}
if {[llength $bare]} {
  foreach name [lrange [lsort $bare] 0 19] {
    note "clock driver without parasitics: $name"
  }
  fail "[llength $bare] clock drivers without parasitics"
}

# worst slew of each clock net against its limit, by region
set slews {}
set unread {}
dict for {clock pins} $network {
  set nets {}
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      dict set nets [get_full_name $net] $net
    }
  }
  dict for {name net} $nets {
    with_output_to_variable text {report_check_types -max_slew -net $net -max_count 1 -digits 2 -verbose}
    if {![regexp {Pin (\S+) [\^v]\s+max slew\s+([\d.]+)\s+slew\s+([\d.]+)\s+-+\s+Slack\s+(-?[\d.]+)} $text -> pin limit slew slack]} {
      lappend unread $name
      continue
    }
    foreach region [list all [region_of $pin]] {
      if {![dict exists $slews $clock $region] || $slack < [lindex [dict get $slews $clock $region] 2]} {
        dict set slews $clock $region [list $slew $limit $slack $pin]
      }
    }
  }
}
if {[llength $unread]} {
  foreach name [lrange [lsort $unread] 0 19] {
    note "no slew check on clock net $name"
  }
  fail "[llength $unread] clock nets without a slew check"
}

# Skew as the checks see it, over paths from registers and memories of the same clock: launch
# late against capture early less CRPR for setup, capture late against launch early less CRPR
# for hold. The worst-slack path to an endpoint need not have the worst skew, so four paths are
# taken to each register and fifty to each clock gate enable; more left the top's figures
# unchanged. Enables are kept apart, because the gates sit early in the tree on purpose.
# The path ends give no launch latency, so it is read at the register's clock pin. Endpoints
# go in batches, because the path ends of the whole flat top take over 3 GB at once.
set register_ends {}
set gate_ends {}
foreach pin [sta::endpoints] {
  if {[get_property $pin is_port]} continue
  if {[dict exists $clock_gates [get_full_name [get_cells -of_objects $pin]]]} {
    lappend gate_ends $pin
  } else {
    lappend register_ends $pin
  }
}
set register_paths [expr {[info exists ::env(REGISTER_PATHS)] ? $::env(REGISTER_PATHS) : 4}]
set gate_paths [expr {[info exists ::env(GATE_PATHS)] ? $::env(GATE_PATHS) : 50}]
set skews {}
set path_counts {}
set batches {}
foreach {ends count} [list $register_ends $register_paths $gate_ends $gate_paths] {
  set batch [expr {max(1, 20000 / $count)}]
  for {set first 0} {$first < [llength $ends]} {incr first $batch} {
    lappend batches [list [lrange $ends $first [expr {$first + $batch - 1}]] $count]
  }
}
foreach item $batches {
  lassign $item group count
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -from $launch_pins -to $group -unique_paths_to_endpoint \
      -group_path_count [expr {[llength $group] * $count}] -endpoint_path_count $count]
    foreach end $ends {
      if {![$end is_check] && ![$end is_gated_clock]} continue
      set launch_clock [get_property $end startpoint_clock]
      set capture_clock [get_property $end endpoint_clock]
      if {$launch_clock eq "" || $capture_clock eq ""} continue
      set clock [get_name $launch_clock]
      if {$clock ne [get_name $capture_clock]} continue
      set instance [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
      if {![dict exists $clock_pin_of $instance]} continue
      set from [dict get $clock_pin_of $instance]
      if {![dict exists $sink_latency $from $clock]} continue
      lassign [dict get $sink_latency $from $clock] early late
      set capture [sta::time_sta_ui [$end target_clk_delay]]
      set crpr [expr {abs([sta::time_sta_ui [$end check_crpr]])}]
      set skew [expr {$check eq "setup" ? $late - $capture - $crpr : $capture - $early - $crpr}]
      set to [get_full_name [get_property $end endpoint]]
      set kind $check
      if {[dict exists $clock_gates [get_full_name [get_cells -of_objects [get_property $end endpoint]]]]} {
        set kind gate_$check
      }
      set regions [list all]
      if {$flat} {
        set launch_region [region_of $from]
        lappend regions [expr {$launch_region eq [region_of $to] ? $launch_region : "crossing"}]
      }
      foreach region $regions {
        set key [list $clock $region $kind]
        dict incr path_counts $key
        if {![dict exists $skews $key] || $skew > [lindex [dict get $skews $key] 0]} {
          dict set skews $key [list $skew $from $to]
        }
      }
    }
  }
}

# The timer's own worst skew over every pair of registers joined by a path, as {skew launch
# capture}. It takes the pair with the largest latency difference of either sign and only then
# removes CRPR, so it can read a few ps below the path figures above.
proc timer_skew {clock check} {
  with_output_to_variable text {report_clock_skew -$check -clocks [get_clocks $clock] -digits 3}
  set parts {}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[\d.]+) (source latency|target latency|clock uncertainty|CRPR)(?: (\S+))?} $line -> value part pin]} {
      dict set parts $part $value
      dict set pins $part $pin
    }
  }
  if {[dict size $parts] < 4} {
    return {- - -}
  }
  set launch [dict get $parts "source latency"]
  set capture [expr {-[dict get $parts "target latency"]}]
  set crpr [expr {abs([dict get $parts CRPR])}]
  set skew [expr {$check eq "setup" ? $launch - $capture - $crpr : $capture - $launch - $crpr}]
  list [format %.2f $skew] [dict get $pins "source latency"] [dict get $pins "target latency"]
}

proc value {number} {
  if {$number eq "-"} {
    return -
  }
  format %.2f $number
}

# tables
set regions [list all]
if {$flat} {
  lappend regions $design {*}$slices crossing
}
set table [open $results/${level}_$corner.tsv w]
set places [open $results/${level}_$corner.pins.tsv w]
set summary [open $results/${level}_$corner.summary.tsv w]
puts $table [join {level corner clock region sinks registers macros gates insertion_min_ps insertion_mean_ps
  insertion_max_ps register_skew_ps latency_early_ps latency_late_ps offset_ps setup_paths setup_skew_ps hold_paths
  hold_skew_ps gate_paths gate_setup_skew_ps gate_hold_skew_ps clock_slew_ps slew_limit_ps} \t]
puts $places [join {level corner clock region figure value_ps pin other_pin} \t]
puts $summary [join {level corner clock sinks insertion_min_ps insertion_mean_ps insertion_max_ps register_skew_ps
  setup_skew_ps hold_skew_ps gate_setup_skew_ps gate_hold_skew_ps timer_setup_skew_ps timer_hold_skew_ps top_mean_ps
  slice_mean_ps balance_ps clock_slew_ps slew_limit_ps seconds peak_mb} \t]

foreach clock $clocks {
  # Insertion delay is taken midway between the early and the late latency, which the
  # symmetric derates leave at the delay without derates. Register skew counts registers alone.
  set by_region {}
  foreach sink [dict get $latencies $clock] {
    lassign $sink name kind early late
    set item [list $name $kind [expr {($early + $late) / 2}] $early $late]
    dict lappend by_region all $item
    if {$flat} {
      dict lappend by_region [region_of $name] $item
    }
  }

  set means {}
  set rows {}
  foreach region $regions {
    set row [list $level $corner $clock $region]
    if {![dict exists $by_region $region]} {
      lappend row 0 0 0 0 - - - - - - -
    } else {
      set items [dict get $by_region $region]
      set counts {register 0 macro 0 gate 0}
      foreach item $items {
        dict incr counts [lindex $item 1]
      }
      set ranked [lsort -real -index 2 $items]
      set registers [lsort -real -index 2 [lmap item $items {
        if {[lindex $item 1] ne "register"} continue
        set item
      }]]
      set mids [lmap item $items {lindex $item 2}]
      set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
      set register_skew -
      if {[llength $registers]} {
        set register_skew [expr {[lindex $registers end 2] - [lindex $registers 0 2]}]
        dict set means $region [expr {[tcl::mathop::+ {*}[lmap item $registers {lindex $item 2}]] / [llength $registers]}]
        puts $places [join [list $level $corner $clock $region earliest_register [value [lindex $registers 0 2]] [lindex $registers 0 0] -] \t]
        puts $places [join [list $level $corner $clock $region latest_register [value [lindex $registers end 2]] [lindex $registers end 0] -] \t]
      }
      set early [tcl::mathfunc::min {*}[lmap item $items {lindex $item 3}]]
      set late [tcl::mathfunc::max {*}[lmap item $items {lindex $item 4}]]
      lappend row [llength $items] [dict get $counts register] [dict get $counts macro] [dict get $counts gate] \
        [value [lindex $ranked 0 2]] [value $mean] [value [lindex $ranked end 2]] [value $register_skew] \
        [value $early] [value $late] -
      puts $places [join [list $level $corner $clock $region earliest_sink [value [lindex $ranked 0 2]] [lindex $ranked 0 0] -] \t]
      puts $places [join [list $level $corner $clock $region latest_sink [value [lindex $ranked end 2]] [lindex $ranked end 0] -] \t]
    }
    foreach kind {setup hold gate_setup gate_hold} {
      set key [list $clock $region $kind]
      set count 0
      set skew -
      if {[dict exists $skews $key]} {
        lassign [dict get $skews $key] skew from to
        set count [dict get $path_counts $key]
        puts $places [join [list $level $corner $clock $region ${kind}_skew [value $skew] $from $to] \t]
      }
      if {$kind ne "gate_hold"} {
        lappend row $count
      }
      lappend row [value $skew]
    }
    if {[dict exists $slews $clock $region]} {
      lassign [dict get $slews $clock $region] slew limit slack pin
      lappend row $slew $limit
      puts $places [join [list $level $corner $clock $region clock_slew $slew $pin -] \t]
    } else {
      lappend row - -
    }
    if {$region eq "all" || [lindex $row 4] || [lindex $row 15] || [lindex $row 17] || [lindex $row 19]} {
      lappend rows $row
    }
  }

  # offset of each region's mean register insertion from the top's own registers
  set top_mean -
  set slice_mean -
  set balance -
  if {$flat && [dict exists $means $design]} {
    set top_mean [dict get $means $design]
    set slice_items [lmap item [dict get $by_region all] {
      if {[lindex $item 1] ne "register" || [region_of [lindex $item 0]] eq $design} continue
      lindex $item 2
    }]
    if {[llength $slice_items]} {
      set slice_mean [expr {[tcl::mathop::+ {*}$slice_items] / [llength $slice_items]}]
      set balance [expr {$slice_mean - $top_mean}]
    }
  }
  foreach row $rows {
    set region [lindex $row 3]
    if {$top_mean ne "-" && [dict exists $means $region] && $region ne "all"} {
      lset row 14 [value [expr {[dict get $means $region] - $top_mean}]]
    }
    puts $table [join $row \t]
  }

  lassign [lindex $rows 0] - - - - sinks - - - first mean last register_skew - - - - setup_skew - hold_skew - \
    gate_setup_skew gate_hold_skew slew limit
  set timer {}
  foreach check {setup hold} {
    lassign [timer_skew $clock $check] skew from to
    lappend timer $skew
    if {$skew ne "-"} {
      puts $places [join [list $level $corner $clock all timer_${check}_skew $skew $from $to] \t]
    }
  }
  set peak 0
  set status [open /proc/self/status]
  foreach line [split [read $status] \n] {
    regexp {^VmHWM:\s+(\d+)} $line -> peak
  }
  close $status
  puts $summary [join [list $level $corner $clock $sinks $first $mean $last $register_skew $setup_skew $hold_skew \
    $gate_setup_skew $gate_hold_skew {*}$timer [value $top_mean] \
    [value $slice_mean] [value $balance] $slew $limit [expr {[clock seconds] - $started}] [expr {$peak / 1024}]] \t]

  note "$clock: $sinks sinks, insertion $first to $last ps (mean $mean), register skew $register_skew ps"
  note "$clock: path skew setup $setup_skew ps, hold $hold_skew ps, clock gate enables $gate_setup_skew ps and $gate_hold_skew ps"
  note "$clock: worst clock slew $slew ps, limit $limit ps"
  if {$balance ne "-"} {
    note [format "%s: mean insertion of top registers %.2f ps, of slice registers %.2f ps (%+.2f ps)" \
      $clock $top_mean $slice_mean $balance]
  }
  if {$slew ne "-" && $slew > $limit} {
    note "$clock: clock slew $slew ps exceeds its limit of $limit ps"
  }
}
close $table
close $places
close $summary
