source $::env(FLOW_DIR)/top/views.tcl
read_top_libraries slow
set build $::env(RESULTS_DIR)
read_db $build/floorplan.odb

# bump cells: 25 um pads on Pad, one master a supply net
set bump_pitch [expr {double($::env(BUMP_PITCH))}]
set bump_size [expr {double($::env(BUMP_SIZE))}]
set bump_lef $build/bump.lef
set stream [open $bump_lef w]
puts $stream "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach {master net use} {BUMP_VDD VDD POWER BUMP_VSS VSS GROUND} {
  puts $stream "MACRO $master\n  CLASS COVER BUMP ;\n  ORIGIN 0 0 ;\n  FOREIGN $master 0 0 ;"
  puts $stream "  SIZE $bump_size BY $bump_size ;\n  SYMMETRY X Y R90 ;"
  puts $stream "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    SHAPE ABUTMENT ;\n    PORT\n      LAYER Pad ;"
  puts $stream "        RECT 0 0 $bump_size $bump_size ;\n    END\n  END $net\nEND $master"
}
puts $stream "END LIBRARY"
close $stream
read_lef $bump_lef

# checkerboard on the array anchored at the die origin, VDD where column + row is even
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set table [open $build/bumps.tsv w]
puts $table "net\tinstance\tx\ty"
set columns 0
while {($columns + 0.5) * $bump_pitch + $bump_size / 2 <= $die_width} {
  incr columns
}
set rows 0
while {($rows + 0.5) * $bump_pitch + $bump_size / 2 <= $die_height} {
  incr rows
}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {($column + 0.5) * $bump_pitch}]
    set y [expr {($row + 0.5) * $bump_pitch}]
    set name bump_${net}_${column}_${row}
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUMP_$net] $name]
    $inst setLocation [ord::microns_to_dbu [expr {$x - $bump_size / 2}]] [ord::microns_to_dbu [expr {$y - $bump_size / 2}]]
    $inst setPlacementStatus FIRM
    puts $table [format "%s\t%s\t%.3f\t%.3f" $net $name $x $y]
  }
}
close $table
puts "[expr {$rows * $columns}] bumps ($columns x $rows) at a pitch of $bump_pitch um"

save_stage bumps
