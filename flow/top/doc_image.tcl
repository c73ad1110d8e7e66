source $::env(FLOW_DIR)/common/libraries.tcl
read_physical_views
read_lef $::env(SLICE_LEF)
read_lef $::env(RESULTS_DIR)/bump.lef
read_def $::env(RESULTS_DIR)/$::env(STAGE).def

# cells and macros only, so the slices, the spine and the ring stages stand out
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 1200 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Clock false} -display_option {Layers/Pad false} \
  -display_option {{Misc/Detailed view} true} [file normalize $::env(IMAGE)]
