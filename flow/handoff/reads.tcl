set faults {}
set warnings [dict create]

# A hand-off file is read with the log copied aside. An error in that copy or a failed command is a
# fault, and so is a warning unless the file's warnings are only to be counted.
proc read_checked {file script {on_warning fault}} {
  global faults warnings
  utl::teeStringBegin
  set failed [catch {uplevel #0 $script} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    lappend faults "$file: $message"
  }
  foreach line [split $text \n] {
    if {[regexp {^\[(ERROR|CRITICAL)} $line] || ($on_warning eq "fault" && [regexp {^\[WARNING} $line])} {
      lappend faults "$file: $line"
    } elseif {[regexp {^\[WARNING} $line]} {
      dict incr warnings $file
    }
  }
  return [expr {!$failed}]
}

proc exit_on_faults {label} {
  global faults
  if {![llength $faults]} return
  foreach fault $faults {
    puts "$label: $fault"
  }
  puts "$label: [llength $faults] faults"
  exit 1
}
