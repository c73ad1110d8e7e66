set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram7_128x64 fakeram_256x128}

# SS (slow) alone up to placement, FF (fast) beside it from the clock tree on, in the
# flavors that synthesis uses; the memories have a typical view only
proc read_libraries {corners} {
  global lib_dir macro_masters
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set process [dict get {slow SS fast FF} $corner]
    set files {}
    foreach flavor {LVT SLVT} {
      lappend files $lib_dir/asap7sc7p5t_AO_${flavor}_${process}_nldm_211120.lib.gz
      lappend files $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz
      lappend files $lib_dir/asap7sc7p5t_OA_${flavor}_${process}_nldm_211120.lib.gz
      lappend files $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${process}_nldm_211120.lib.gz
      lappend files $lib_dir/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
    }
    foreach master $macro_masters {
      lappend files $lib_dir/$master.lib
    }
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

proc read_physical_views {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
}

# weak cells crowd the pins, and flops without a scan twin stay out
proc set_cell_choice {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*}
}

# extra options that the place-and-route program in use knows beyond OpenROAD's
set tool_options {}
if {[info exists ::env(PNR_OPTIONS)]} {
  source $::env(PNR_OPTIONS)
}

proc options_for {command} {
  global tool_options
  if {[dict exists $tool_options $command]} {
    return [dict get $tool_options $command]
  }
  return {}
}

proc save_stage {name} {
  set results $::env(RESULTS_DIR)
  write_db $results/$name.odb
  write_def $results/$name.def
}
