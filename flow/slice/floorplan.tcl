source $::env(FLOW_DIR)/common/libraries.tcl
read_libraries slow
read_physical_views
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# outline in whole sites and rows, from the flow settings
set outline [list 0 0 $::env(SLICE_WIDTH) $::env(SLICE_HEIGHT)]
initialize_floorplan -site asap7sc7p5t -die_area $outline -core_area $outline
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_height [expr {double([$core dy]) / $dbu}]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

# macro pins sit on M4 tracks (0.048 um) and a macro that starts a run stands on a site;
# a macro placed back to back with another abuts it exactly, as a sliver between their
# M4 obstructions breaks the spacing rule
proc place_ram {name x y orient {abut 0}} {
  if {!$abut} {
    set x [expr {ceil($x / 0.054 - 1e-6) * 0.054}]
  }
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  expr {double([[$inst getBBox] xMax]) / [$block getDbUnitsPerMicron]}
}

# landing buffer along the upper edge, bank 0 at the left; the two banks of a pair
# face each other across a channel that holds their write and drain registers
set landing [macros_of fakeram_256x128]
set landing_height 84.0
set landing_channel 28.0
set landing_y [expr {$core_height - $landing_height}]
set x 0.0
foreach {left right} $landing {
  set x [place_ram $left $x $landing_y MY [expr {$x > 0}]]
  set x [place_ram $right [expr {$x + $landing_channel}] $landing_y R0]
}
set landing_end $x

# remap tables back to back with the landing buffer, above the crossbar pins: way 0 of
# both pairs in the left column, way 1 in the right, the probe compare in the channel;
# a micron between the two rows lets the router reach the lowest pins of the upper row
set remap [macros_of fakeram7_128x64]
set remap_height 21.6
set remap_gap 1.0
set remap_channel 16.0
set remap_y 20.0
foreach {way0 way1} $remap {
  set x [place_ram $way0 $landing_end $remap_y MY 1]
  place_ram $way1 [expr {$x + $remap_channel}] $remap_y R0
  set remap_y [expr {$remap_y + $remap_height + $remap_gap}]
}

# no cells in gaps narrower than 14 um next to a macro, where rows would get no tap; gaps
# under a micron come from snapping and lie inside the macro halo
set limit [expr {14 * $dbu}]
set sliver [expr {1 * $dbu}]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set edges [list [list [$core xMin] [$core yMin] [$core xMin] [$core yMax]] \
                [list [$core xMax] [$core yMin] [$core xMax] [$core yMax]] \
                [list [$core xMin] [$core yMax] [$core xMax] [$core yMax]]]
set gaps {}
foreach first $boxes {
  foreach second [concat $boxes $edges] {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_x > $sliver && $gap_x < $limit && $gap_y < 0} {
      dict set gaps [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]] 1
    } elseif {$gap_y > $sliver && $gap_y < $limit && $gap_x < 0} {
      dict set gaps [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]] 1
    }
  }
}
foreach gap [dict keys $gaps] {
  odb::dbBlockage_create $block {*}$gap
  puts "keep-out over a narrow gap: [lmap value $gap {expr {double($value) / $dbu}}]"
}

# the rails on the outline lose their vias, which would stand out of the die, and the lower
# one also lies under the signal pins; the rows along both edges are taken out, so that no
# cell hangs on a rail fed only from its ends.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y == [$core yMin] || $y + $row_height == [$core yMax]} {
    odb::dbRow_destroy $row
  }
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

source $::env(FLOW_DIR)/common/scan_swap.tcl

report_design_area
save_stage floorplan
