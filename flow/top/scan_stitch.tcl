set block [ord::get_db_block]
set band_height [ord::microns_to_dbu 5.4]

# chains of each clock: first scan port and count
set chain_plan {clk {64 15} hclk {79 1}}

# the clock port behind a clock pin, through the clock gates and buffers of the netlist
proc clock_source {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set source [clock_source [$input getNet]]
          break
        }
      }
    }
  }
  set clock_of_net($net) $source
  return $source
}

proc net_of {block object name} {
  set net [$object getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $object connect $net
  }
  return $net
}

set flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "scan stitch: [$inst getName] is clocked from '$clock'"
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}


# A chain starts behind the repeaters that the scan_in port was given, buffers or pairs of
# inverters, so that it keeps them and its polarity.
proc chain_head {net} {
  set head $net
  set inverted 0
  while {1} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1} {
      return $head
    }
    set inst [[lindex $sinks 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
    } elseif {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } else {
      return $head
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {!$inverted} {
      set head $net
    }
  }
}

# a net that lost its last load goes, with the buffers that drove only it; a flop keeps its QN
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
      if {[$inst isDoNotTouch]} return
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

# the chain's walk: up the left half and down the right half, in bands of alternating direction
proc walk_order {entries band_height} {
  set half [expr {[tcl::mathop::+ 0 {*}[lmap entry $entries {lindex $entry 3}]] / 2}]
  set count 0
  set keyed {}
  foreach entry [lsort -integer -index 1 $entries] {
    lassign $entry item x y weight
    set band [expr {$y / $band_height}]
    if {$count >= $half} {
      set band [expr {1000 - $band}]
    }
    incr count $weight
    lappend keyed [list $item $band [expr {$band % 2 ? -$x : $x}]]
  }
  lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}
}

# Once the clock tree stands, each chain is stitched again leaf buffer by leaf buffer. A hop between
# two flops of one leaf meets hold without padding, so a chain enters each leaf once, and the leaves
# are dealt to the chains in order of x so that the stripes stay.
proc stitch_by_leaf {block flops chain_plan band_height} {
  set released {}
  dict for {clock plan} $chain_plan {
    lassign $plan first_port chain_count
    set leaves [dict create]
    foreach flop [dict get $flops $clock] {
      dict lappend leaves [[[lindex $flop 0] findITerm CLK] getNet] $flop
    }
    set groups {}
    set total 0
    dict for {leaf members} $leaves {
      set count [llength $members]
      set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / $count}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / $count}]
      set inner [walk_order [lmap member $members {list [lindex $member 0] {*}[lrange $member 1 2] 1}] $band_height]
      lappend groups [list $inner $x $y $count]
      incr total $count
    }
    set per_chain [expr {double($total) / $chain_count}]
    set chain_limit 1500

    set ports {}
    for {set port $first_port} {$port < $first_port + $chain_count} {incr port} {
      lappend ports [list $port [[[$block findBTerm "scan_in\[$port\]"] getBBox] xMin]]
    }
    set ports [lmap entry [lsort -integer -index 1 $ports] {lindex $entry 0}]

    set stripes [lrepeat $chain_count {}]
    set dealt 0
    foreach group [lsort -integer -index 1 $groups] {
      set chain [expr {min($chain_count - 1, int(($dealt + [lindex $group 3] / 2.0) / $per_chain))}]
      lset stripes $chain [concat [lindex $stripes $chain] [list $group]]
      incr dealt [lindex $group 3]
    }

    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set port [lindex $ports $chain]
      set ordered [concat {*}[walk_order [lindex $stripes $chain] $band_height]]
      if {[llength $ordered] > $chain_limit} {
        error "scan stitch: chain $port of $clock would hold [llength $ordered] flops, over the limit of $chain_limit"
      }

      set previous [chain_head [net_of $block [$block findBTerm "scan_in\[$port\]"] "scan_in_$port"]]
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
      set scan_out [$block findBTerm "scan_out\[$port\]"]
      set buffer [$block findInst "scan_out_buffer_$port"]
      if {$buffer eq "NULL"} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$port"]
        set pin [$scan_out getBBox]
        $buffer setLocation [$pin xMin] [expr {[$pin yMin] + $band_height / 2}]
        $buffer setPlacementStatus PLACED
        if {[$scan_out getNet] ne "NULL"} {
          lappend released [$scan_out getNet]
          $scan_out disconnect
        }
        set output [odb::dbNet_create $block "scan_out_buffer_${port}_net"]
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
      puts "scan chain $port ($clock): [llength $ordered] flops in [llength [lindex $stripes $chain]] leaves"
    }
  }
  foreach net [lsort -unique $released] {
    release_net $net
  }
}

if {[info exists scan_by_leaf] && $scan_by_leaf} {
  stitch_by_leaf $block $flops $chain_plan $band_height
  return
}

# each clock's flops in stripes of equal count from left to right, each stripe one chain that
# walks up its left half and down its right half in bands of alternating direction, so that it
# starts and ends near the lower edge; SI takes the previous QN, so stages invert
dict for {clock plan} $chain_plan {
  lassign $plan first_port chain_count
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set per_chain [expr {([llength $members] + $chain_count - 1) / $chain_count}]

  # stripes take the clock's ports in the order of their scan_in pins along the edge
  set ports {}
  for {set port $first_port} {$port < $first_port + $chain_count} {incr port} {
    lappend ports [list $port [[[$block findBTerm "scan_in\[$port\]"] getBBox] xMin]]
  }
  set ports [lmap entry [lsort -integer -index 1 $ports] {lindex $entry 0}]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [lindex $ports $chain]
    set stripe [lrange $members [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set ordered {}
    foreach flop $stripe {
      lassign $flop inst x y
      set band [expr {$y / $band_height}]
      if {[llength $ordered] >= $half} {
        set band [expr {1000 - $band}]
      }
      lappend ordered [list $inst $band [expr {$band % 2 ? -$x : $x}]]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]

    set previous [net_of $block [$block findBTerm "scan_in\[$port\]"] "scan_in_$port"]
    foreach entry $ordered {
      set inst [lindex $entry 0]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [net_of $block [$inst findITerm QN] "[$inst getName]_scan"]
    }

    # the RTL ties scan_out low through a buffer a port: drop the buffer, keep the shared tie cell
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
      if {[llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
          if {[$iterm isOutputSignal]} {
            odb::dbInst_destroy [$iterm getInst]
          }
        }
        if {[llength [$tied getITerms]] == 0} {
          odb::dbNet_destroy $tied
        }
      }
    }
    $scan_out connect $previous
    puts "scan chain $port ($clock): [llength $ordered] flops"
  }
}
