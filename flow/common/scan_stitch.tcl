set block [ord::get_db_block]
set chain_count 8
set chain_limit 1600
set band_height 5400

# once the clock tree stands, the chains are stitched again leaf by leaf; a hop between two
# flops of one leaf keeps hold by itself, while one between leaves needs padding on about
# a third of them, so a chain enters each leaf once.
if {![info exists scan_by_leaf]} {
  set scan_by_leaf 0
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set per_chain [expr {($total + $chain_count - 1) / $chain_count}]
if {$per_chain > $chain_limit} {
  error "scan stitch: $total flops need chains of $per_chain, over the limit of $chain_limit"
}

proc net_of {block object name} {
  set net [$object getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $object connect $net
  }
  return $net
}

# a chain starts behind the buffers that the scan_in port may have been given
proc chain_head {net} {
  while {1} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1} {
      return $net
    }
    set inst [[lindex $sinks 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# bands of alternating direction from the bottom up
proc serpentine {x y band_height} {
  set band [expr {$y / $band_height}]
  list $band [expr {$band % 2 ? -$x : $x}]
}

proc serpentine_order {entries band_height} {
  set keyed {}
  foreach entry $entries {
    lassign $entry item x y
    lappend keyed [list $item {*}[serpentine $x $y $band_height]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}
}

# a net that lost its last load goes, with the cells that drove only it: the RTL's tie on
# scan_out and its buffers, or repair buffers of an earlier chain; a flop keeps its QN
proc release_net {net} {
  global released_nets
  while {$net ne "NULL" && ![info exists released_nets($net)]} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set next "NULL"
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        $driver disconnect
      } else {
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            set next [$pin getNet]
          }
        }
        odb::dbInst_destroy $inst
      }
    }
    set released_nets($net) 1
    odb::dbNet_destroy $net
    set net $next
  }
}

set released {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  if {$scan_by_leaf} {
    set leaves {}
    foreach flop $stripe {
      dict lappend leaves [[[lindex $flop 0] findITerm CLK] getNet] $flop
    }
    set groups {}
    dict for {leaf members} $leaves {
      set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
      lappend groups [list [serpentine_order $members $band_height] $x $y]
    }
    set ordered [concat {*}[serpentine_order $groups $band_height]]
  } else {
    set ordered [serpentine_order $stripe $band_height]
  }

  # SI takes the previous QN, so every stage inverts
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [chain_head [net_of $block $scan_in "scan_in_$chain"]]
  foreach inst $ordered {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend released [$si getNet]
      $si disconnect
    }
    $si connect $previous
    set previous [net_of $block [$inst findITerm QN] "[$inst getName]_scan"]
  }

  # scan_out leaves through a buffer of its own, since the last QN may feed logic too
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set buffer [$block findInst "scan_out_buffer_$chain"]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    set pin [$scan_out getBBox]
    $buffer setLocation [$pin xMin] [expr {[$pin yMin] + $band_height / 2}]
    $buffer setPlacementStatus PLACED
    if {[$scan_out getNet] ne "NULL"} {
      lappend released [$scan_out getNet]
      $scan_out disconnect
    }
    set output [odb::dbNet_create $block "scan_out_buffer_${chain}_net"]
    $scan_out connect $output
    [$buffer findITerm Y] connect $output
  }
  $buffer setDoNotTouch 0
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    lappend released [$input getNet]
    $input disconnect
  }
  $input connect $previous
  $buffer setDoNotTouch 1
  puts "scan chain $chain: [llength $ordered] flops"
}

foreach net [lsort -unique $released] {
  release_net $net
}
