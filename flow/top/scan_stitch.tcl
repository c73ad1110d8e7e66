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
