source $::env(FLOW_DIR)/top/views.tcl
read_top_libraries {slow fast}
read_db $::env(RESULTS_DIR)/route.odb
apply_tool_settings
source $platform/setRC.tcl
set_cell_choice
set_routing_layers -signal M2-M7 -clock M4-M7

set results $::env(RESULTS_DIR)
set block [ord::get_db_block]
set ::clock_tree_built 1

proc time_routed {} {
  global platform results
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/eco.spef
}

# the SDC's output loads are timed right only once the parasitics are read after them
proc read_parasitics {} {
  global results
  foreach corner {slow fast} {
    read_spef -corner $corner $results/eco.spef
  }
}

# Reading one mode's SDC over the other switches clocks, case analysis and port delays. The
# functional bounds on crossings and resets stay behind in shift mode, so its setup is left to
# sign-off; its hold is timed as in a session of its own.
proc read_mode {mode} {
  read_sdc [dict get [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]
  set_propagated_clock [all_clocks]
}

# Both SDCs hold scan_en constant, which leaves its own tree out of the limit checks, so the limits
# are counted with it free.
proc limit_counts {mode} {
  unset_case_analysis [get_ports scan_en]
  set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
  return $counts
}

# The scan enable tree drives about 64 loads a buffer. A net with hundreds of loads across the spine
# is beyond one buffer's slew and the repair leaves it, so its loads are dealt by x to buffers of
# their own.
set scan_enable_loads 128
proc split_scan_enable {} {
  global scan_enable_loads
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    set loads {}
    set enables 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[[$iterm getMTerm] getName] eq "SE"} {
        incr enables
      }
    }
    if {!$enables || [llength $loads] <= $scan_enable_loads} continue
    set loads [lsort -real -index 0 $loads]
    set groups [expr {([llength $loads] + $scan_enable_loads - 1) / $scan_enable_loads}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set pins [lmap load [lrange $loads $first [expr {$first + $size - 1}]] {lindex $load 1}]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $pins] \
        -buffer_name scan_enable_split -net_name scan_enable_split_net
    }
    puts "scan enable: [$net getName] with [llength $loads] loads split in $groups"
    incr split
  }
  return $split
}

proc report_mode {mode label} {
  read_mode $mode
  read_parasitics
  foreach corner {slow fast} {
    set setup [expr {$mode eq "func" ? [format "setup %.1f ps, " [worst_slack -max -corner $corner]] : ""}]
    puts [format "%s %s %s: %shold %.1f ps" $label $mode $corner $setup [worst_slack -min -corner $corner]]
  }
  puts [format "%s %s limits: %d slew, %d capacitance, %d fanout" $label $mode {*}[limit_counts $mode]]
}

# release 1.0 closed hold at FF with 6.1 ps to spare, so the repair aims a little beyond it
set hold_target 8

# Release 1.0 held +21.6 ps of hold at SS. The repair's aim counts at both corners, and raised to that
# it would pad every end under it at FF too, so ends short of it at SS alone get one delay cell each.
# On the release 1.1 candidate's read-data inputs this session's timing read SS hold 6 to 8 ps above
# sign-off's, so the aim stands 10 ps above release 1.0's figure.
set slow_hold_target 32
set slow_hold_cell HB1xp67_ASAP7_75t_L

# The ends under the aim at SS in either mode, each with one delay cell's worth of setup slack at SS in
# the same mode, as pins to pad. The ends without that setup slack are named in the log and left.
proc slow_hold_pads {} {
  global slow_hold_target
  set pads {}
  foreach mode {func shift} {
    read_mode $mode
    read_parasitics
    foreach path [find_timing_paths -path_delay min -corner slow -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $slow_hold_target] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set setup_paths [find_timing_paths -path_delay max -corner slow -to $pin]
      # an output port is padded ahead of its port buffer, which stays at the port
      if {[string first / $name] < 0} {
        set driver [get_pins -of_objects [get_nets -of_objects [get_ports $name]] -filter "direction == output"]
        set name [get_full_name [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
      }
      if {$name in $pads} continue
      set slack [get_property $path slack]
      if {![llength $setup_paths]} {
        puts "slow hold: $name left at [format %.1f $slack] ps, no setup path in $mode mode"
        continue
      }
      set setup [get_property [lindex $setup_paths 0] slack]
      if {$setup < 60} {
        puts "slow hold: $name left at [format %.1f $slack] ps, setup [format %.1f $setup] ps in $mode mode"
        continue
      }
      lappend pads $name
    }
  }
  read_mode func
  read_parasitics
  return $pads
}

proc pad_slow_hold {} {
  global slow_hold_cell
  set pads [slow_hold_pads]
  foreach name $pads {
    # port buffers are held against the repairs, and the held one lets its input take the cell
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $name]]]]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    insert_buffer -buffer_cell $slow_hold_cell -load_pins [get_pins $name] -buffer_name hold_slow -net_name hold_slow_net
    $inst setDoNotTouch $held
  }
  puts "slow hold: [llength $pads] ends padded"
}

proc needs_repair {} {
  global hold_target
  set missed 0
  foreach mode {func shift} {
    read_mode $mode
    foreach corner {slow fast} {
      if {[worst_slack -min -corner $corner] < $hold_target} {
        set missed 1
      }
    }
    if {[tcl::mathop::+ {*}[limit_counts $mode]]} {
      set missed 1
    }
  }
  if {[llength [slow_hold_pads]]} {
    set missed 1
  }
  read_mode func
  if {[worst_slack -max -corner slow] < 10} {
    set missed 1
  }
  return $missed
}

# each net's pins and places, to find the nets that the repairs touched
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  lsort $pins
}

time_routed
report_mode func routed
report_mode shift routed

# A round's repairs and rerouting can leave a long net slower than before, so rounds go on while
# anything misses, up to a few.
set rounds 3
for {set round 1} {$round <= $rounds && [needs_repair]} {incr round} {
  set before {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before [$net getName] [net_pins $net]
  }

  global_route -start_incremental

  # limits first, with scan_en free so that its tree is repaired too
  split_scan_enable
  read_mode func
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 20

  # hold in each mode, at both corners
  repair_hold $hold_target
  read_mode shift
  repair_hold $hold_target
  read_mode func
  pad_slow_hold
  detailed_placement
  check_placement

  # the wires of nets whose pins changed or moved are routed anew
  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "eco round $round: $touched nets to route"

  global_route -end_incremental
  detailed_route -output_drc $results/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

  # written ahead of extraction, which drops the router's patches
  save_stage eco

  time_routed
  report_mode func "round $round"
  report_mode shift "round $round"
}

if {$round == 1} {
  puts "eco: nothing to repair"
  save_stage eco
}

read_mode func
read_parasitics
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/eco_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $results/eco_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/eco_limits.txt
