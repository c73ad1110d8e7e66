set block [ord::get_db_block]
set chain_count 8
set chain_limit 1500
set band_height 5400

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

# one chain a stripe of equal count from left to right, walked from the bottom up in
# bands of alternating direction; SI takes the previous QN, so every stage inverts
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set ordered {}
  foreach flop $stripe {
    lassign $flop inst x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend ordered [list $inst $band $key]
  }
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [net_of $block $scan_in "scan_in_$chain"]
  foreach entry $ordered {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [net_of $block [$inst findITerm QN] "[$inst getName]_scan"]
  }

  # the RTL ties scan_out low: drop that driver and hang the port on the chain
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set input_nets [lmap pin [$driver getITerms] {
          expr {[$pin isInputSignal] ? [$pin getNet] : "NULL"}
        }]
        odb::dbInst_destroy $driver
        foreach net $input_nets {
          if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            set source [[lindex [$net getITerms] 0] getInst]
            if {[string match TIE* [[$source getMaster] getName]]} {
              odb::dbInst_destroy $source
            }
          }
        }
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous
  puts "scan chain $chain: [llength $ordered] flops"
}
