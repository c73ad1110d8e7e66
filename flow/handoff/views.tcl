source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/handoff/reads.tcl
set folder $::env(HANDOFF_DIR)

proc same_pins {file names expected} {
  global faults
  if {$names eq $expected} return
  set count [dict create]
  foreach name $expected {
    dict incr count $name
  }
  foreach name $names {
    dict incr count $name -1
  }
  set absent [dict keys [dict filter $count value 1]]
  set extra [dict keys [dict filter $count value -1]]
  lappend faults "$file: [llength $names] pins against the abstract's [llength $expected],\
    [llength $extra] not in it ([lrange $extra 0 2]), [llength $absent] missing ([lrange $absent 0 2])"
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
define_corners {*}$::env(CORNERS)

set report [open $::env(REPORT).part w]
puts $report [join {design file width_um height_um signal_pins warnings} \t]
foreach design $::env(DESIGNS) {
  # abstract
  set lef $folder/$design.lef
  read_checked $lef {read_lef $lef}
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    lappend faults "$lef: no macro $design"
    continue
  }
  if {[$master getType] ne "BLOCK"} {
    lappend faults "$lef: $design is of class [$master getType], not BLOCK"
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  set pins [lsort $pins]
  puts $report [join [list $design [file tail $lef] $width $height [llength $pins] 0] \t]

  # pin order: one heading with the outline, then edge, position, layer and name of every pin
  set file [open $folder/$design.pins]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set heading [format "# %s %s x %s um, signal pins by edge, then by position in um" $design $width $height]
  if {[lindex $lines 0] ne $heading} {
    lappend faults "$folder/$design.pins: heading '[lindex $lines 0]' does not give the abstract's outline"
  }
  set names {}
  foreach line [lrange $lines 1 end] {
    lassign [split $line \t] edge position layer name
    if {[llength [split $line \t]] != 4 || $edge ni {bottom top left right} || ![string is double -strict $position]} {
      lappend faults "$folder/$design.pins: unread line '$line'"
      continue
    }
    lappend names $name
  }
  if {$design in $::env(PIN_CHECKED)} {
    same_pins $folder/$design.pins [lsort $names] $pins
  }
  puts $report [join [list $design [file tail $design.pins] $width $height [llength $names] 0] \t]

  # Timing views. A block's view has pins without arcs (constant outputs, unread inputs, the scan
  # controls under case analysis), which the reader warns of, so their warnings are only counted.
  foreach corner $::env(CORNERS) {
    set lib $folder/${design}_$corner.lib
    if {![read_checked $lib {read_liberty -corner $corner $lib} count]} continue
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {![llength $cell]} {
      lappend faults "$lib: no cell ${design}_$corner/$design"
      continue
    }
    set names [lsort [lmap pin [get_lib_pins -quiet ${design}_$corner/$design/*] {get_name $pin}]]
    if {$design in $::env(PIN_CHECKED)} {
      same_pins $lib $names $pins
    }
    set count [expr {[dict exists $warnings $lib] ? [dict get $warnings $lib] : 0}]
    puts $report [join [list $design [file tail $lib] $width $height [llength $names] $count] \t]
  }
}
close $report

exit_on_faults "handoff views"
file rename -force $::env(REPORT).part $::env(REPORT)
puts "handoff views: [join $::env(DESIGNS) { and }] read at [join $::env(CORNERS) {, }], pins of\
  [join $::env(PIN_CHECKED) { and }] agree in abstract, pin order and timing views"
