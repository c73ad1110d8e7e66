set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram7_128x64 fakeram_256x128}

# SS (slow) alone up to placement, FF (fast) beside it from the clock tree on, in the
# flavors that synthesis uses; TT (typical) for the hand-off views alone; the memories
# have a typical view only
proc read_libraries {corners} {
  global lib_dir macro_masters
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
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

# hold repair pads with the kit's delay cells, which its bar on weak cells covers too, and
# may size the cells at the inputs down to them: an HB1 left on a 60 um wire from the read
# bus pins broke setup by 115 ps after routing, so those cells are held while it runs.
proc repair_hold {margin} {
  set held {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} continue
    foreach pin [[$port getNet] getITerms] {
      set inst [$pin getInst]
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
  }
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin $margin
  set_cell_choice
  foreach inst $held {
    $inst setDoNotTouch 0
  }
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
