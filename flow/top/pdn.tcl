source $::env(FLOW_DIR)/top/views.tcl
read_top_libraries slow
read_db $::env(RESULTS_DIR)/bumps.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The core is the spine, and pdngen lays straps over the core only: the core is widened to the slices while
# the grid is built. M5 still ends with the rows, which lie in the spine alone.
set block [ord::get_db_block]
set spine [$block getCoreArea]
set slice_low {}
set slice_high {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gsu_slice"} {
    lappend slice_low [[$inst getBBox] yMin]
    lappend slice_high [[$inst getBBox] yMax]
  }
}
set grid_box [odb::Rect [$spine xMin] [tcl::mathfunc::min {*}$slice_low] [$spine xMax] [tcl::mathfunc::max {*}$slice_high]]
$block setCoreArea $grid_box

proc strap_offset {centre pitch low} {
  set offset [expr {fmod($centre - [ord::dbu_to_microns $low], $pitch)}]
  expr {$offset < 0 ? $offset + $pitch : $offset}
}

# VDD and VSS alternate at half the pitch. M8 and M9 repeat eight times a bump pitch, so every bump
# sits on four straps of its own net; M5 lies under M7 for the stacked vias below.
# Sizing: 8 x 40 mW of slices and 60 mW of top logic at 0.7 V draw 0.54 A a rail, 11 to 14 mA a bump.
# At 0.4 ohm a square, M8 and M9 (1.6 um every 6.25 um) spread it at 1.6 ohm a square each way and
# M7 (0.544 um every 8.64 um, 15% of its tracks) adds 6.4 ohm a square along the slices' M6. A bump
# then loses about 2 mV into the mesh, the stacked vias under 1 mV, against 12.6 mV (1.8%) allowed.
set m7_width 0.544
set m7_pitch 8.64
set m7_first 2.16
set m8_width 1.6
set m9_width 1.6
set m89_pitch 6.25
set m89_first 14.0

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch $m7_pitch -starts_with POWER \
  -offset [strap_offset $m7_first $m7_pitch [$grid_box xMin]]
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -starts_with POWER \
  -offset [strap_offset $m7_first $m7_pitch [$grid_box xMin]]
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m89_pitch -starts_with POWER \
  -offset [strap_offset $m89_first $m89_pitch [$grid_box yMin]]
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m89_pitch -starts_with POWER \
  -offset [strap_offset $m89_first $m89_pitch [$grid_box xMin]]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name slices -macro -cells gsu_slice -halo 0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen
$block setCoreArea $spine

proc add_vias {swire via x y columns rows pitch} {
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set at_x [expr {$x + round(($column - ($columns - 1) / 2.0) * $pitch)}]
      set at_y [expr {$y + round(($row - ($rows - 1) / 2.0) * $pitch)}]
      odb::dbSBox_create $swire $via $at_x $at_y STRIPE
    }
  }
}

proc straps {swire layer} {
  set found {}
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
      lappend found $box
    }
  }
  return $found
}

# M5 joins M7 by short stacks of 2 x 2 cuts every 10.8 um. pdngen would join the two parallel straps with
# one M6 plate along their whole length, which walls off M6 across the spine.
set tech [[ord::get_db] getTech]
set stack_step [ord::microns_to_dbu 10.8]
set cut_pitch [ord::microns_to_dbu 0.08]
set plate [ord::microns_to_dbu 0.08]
set stacks 0
foreach net {VDD VSS} {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set upper [straps $swire M7]
  foreach strap [straps $swire M5] {
    set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
    for {set y [expr {[$spine yMin] + $stack_step / 2}]} {$y < [$spine yMax]} {incr y $stack_step} {
      set covered 0
      foreach top $upper {
        if {[$top xMin] <= $x && $x <= [$top xMax] && [$top yMin] <= $y && $y <= [$top yMax]} {
          set covered 1
          break
        }
      }
      if {!$covered} continue
      odb::dbSBox_create $swire [$tech findLayer M6] [expr {$x - $plate}] [expr {$y - $plate}] \
        [expr {$x + $plate}] [expr {$y + $plate}] STRIPE
      add_vias $swire [$tech findVia VIA56] $x $y 2 2 $cut_pitch
      add_vias $swire [$tech findVia VIA67] $x $y 2 2 $cut_pitch
      incr stacks
    }
  }
}
puts "$stacks stacks from M5 to M7"

# pdngen takes no cover cells, so the bumps are joined here to the M9 straps of their own net under them.
# The technology LEF's VIA9Pad has a 0.1 um cut, and the rule deck allows V9 edges of 40 or 120 nm only
# (V9.W.1): the grid uses a via of its own, one 40 nm cut with 20 nm of M9 and Pad around it.
proc square_via {block name cut_layer cut plate layers} {
  set tech [[ord::get_db] getTech]
  set via [odb::dbVia_create $block $name]
  set half_cut [expr {[ord::microns_to_dbu $cut] / 2}]
  set half_plate [expr {[ord::microns_to_dbu $plate] / 2}]
  odb::dbBox_create $via [$tech findLayer $cut_layer] -$half_cut -$half_cut $half_cut $half_cut
  foreach layer $layers {
    odb::dbBox_create $via [$tech findLayer $layer] -$half_plate -$half_plate $half_plate $half_plate
  }
  return $via
}
set pad_via [square_via $block VIA9Pad_40 V9 0.04 0.08 {M9 Pad}]
set pad_pitch [ord::microns_to_dbu 0.5]
set pad_cuts 0
set feed_step [ord::microns_to_dbu 6.25]
set feeds [open $::env(RESULTS_DIR)/power_sources.tsv w]
puts $feeds "net\tlayer\tx\ty"
foreach inst [$block getInsts] {
  if {![string match BUMP_* [[$inst getMaster] getName]]} continue
  set net [string range [[$inst getMaster] getName] 5 end]
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set bump [$inst getBBox]
  foreach strap [straps $swire M9] {
    if {[$strap xMin] < [$bump xMin] || [$strap xMax] > [$bump xMax]} continue
    set low [expr {max([$strap yMin], [$bump yMin])}]
    set high [expr {min([$strap yMax], [$bump yMax])}]
    set rows [expr {($high - $low) / $pad_pitch - 1}]
    if {$rows < 1} continue
    set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
    set y [expr {($low + $high) / 2}]
    add_vias $swire $pad_via $x $y 3 $rows $pad_pitch
    incr pad_cuts [expr {3 * $rows}]

    # feed points for sign-off: along each strap under the bump, one every 6.25 um
    for {set at [expr {$y - 3 * $feed_step / 2}]} {$at <= $y + 3 * $feed_step / 2} {incr at $feed_step} {
      if {$at > $low && $at < $high} {
        puts $feeds [format "%s\tM9\t%.3f\t%.3f" $net [ord::dbu_to_microns $x] [ord::dbu_to_microns $at]]
      }
    }
  }
}
close $feeds
puts "$pad_cuts cuts from M9 to the bumps"

foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

save_stage pdn
