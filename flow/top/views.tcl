source $::env(FLOW_DIR)/common/libraries.tcl

# the cells' corners as the common flow reads them, then the slice's view for each
proc read_top_libraries {corners} {
  read_libraries $corners
  if {[llength $corners] == 1} {
    read_liberty $::env(SLICE_LIB)
    return
  }
  foreach corner $corners {
    set view [dict get {slow SLICE_LIB fast SLICE_FAST_LIB} $corner]
    read_liberty -corner $corner $::env($view)
  }
}

# settings of the place-and-route program in use beyond OpenROAD's, from its options file
proc apply_tool_settings {} {
  foreach command [options_for design_settings] {
    uplevel #0 $command
  }
}
