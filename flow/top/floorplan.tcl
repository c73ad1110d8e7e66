source $::env(FLOW_DIR)/top/views.tcl
read_top_libraries slow
read_physical_views
read_lef $::env(SLICE_LEF)
read_verilog $::env(NETLIST)
link_design gsu_top
read_sdc $::env(SDC_FILE)
apply_tool_settings

# geometry, all in um; slice size from its abstract
set slice_master [[ord::get_db] findMaster gsu_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set row_height 0.27
set site_width 0.054
set column_step 0.144
set edge_x 10.0
set edge_y 8.0
set channel 8.0
set spine_rows 370
set spine_gap 0.54

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# the die's width is rounded up until the last bump column fits, and the slices are centred in it
set bump_pitch [expr {double($::env(BUMP_PITCH))}]
set bump_size [expr {double($::env(BUMP_SIZE))}]
set least_width [expr {4 * $slice_width + 3 * $channel + 2 * $edge_x}]
set bump_edge [expr {($bump_pitch + $bump_size) / 2}]
set die_width [expr {$bump_edge + ceil(($least_width - $bump_edge) / $bump_pitch) * $bump_pitch}]
set column_x {}
set x [expr {($die_width - 4 * $slice_width - 3 * $channel) / 2}]
for {set column 0} {$column < 4} {incr column} {
  set x [snap_up $x $column_step]
  lappend column_x $x
  set x [expr {$x + $slice_width + $channel}]
}

set south_y [snap_up $edge_y $row_height]
set spine_low [snap_up [expr {$south_y + $slice_height + $spine_gap}] $row_height]
set spine_high [expr {$spine_low + $spine_rows * $row_height}]
set north_y [expr {$spine_high + $spine_gap}]
set die_height [snap_up [expr {$north_y + $slice_height + $edge_y}] $row_height]
set core_left [snap_up $edge_x $site_width]
set core_right [expr {$core_left + floor(($die_width - 2 * $edge_x) / $site_width) * $site_width}]
set core_top [snap_up [expr {$north_y + $slice_height}] $row_height]

# the core holds the slices at first; rows and core are cut down to the spine once they are placed
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $south_y $core_right $core_top] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# slices: column c holds slices 2c (north, R0) and 2c+1 (south, MX), pin edges facing the spine
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "gsu_slice"} continue
  if {![regexp {u_slice_(\d+)$} [$inst getName] -> index]} {
    error "unexpected slice instance [$inst getName]"
  }
  set x [lindex $column_x [expr {$index / 2}]]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

source $::env(FLOW_DIR)/top/scan_swap.tcl

set block [ord::get_db_block]
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [ord::dbu_to_microns [$box yMin]]
  if {$low < $spine_low - 1e-3 || $low >= $spine_high - 1e-3} {
    odb::dbRow_destroy $row
  }
}
$block setCoreArea [odb::Rect [ord::microns_to_dbu $core_left] [ord::microns_to_dbu $spine_low] \
  [ord::microns_to_dbu $core_right] [ord::microns_to_dbu $spine_high]]

# channels between slices stay free of logic
for {set column 0} {$column < 3} {incr column} {
  set left [expr {[lindex $column_x $column] + $slice_width}]
  set right [lindex $column_x [expr {$column + 1}]]
  create_blockage -region [list $left $south_y $right [expr {$south_y + $slice_height}]]
  create_blockage -region [list $left $north_y $right [expr {$north_y + $slice_height}]]
}

# ring stages: entry at the west end, middle at the centre, exit at the east end
set fence_width 12.0
set centre [expr {$die_width / 2}]
foreach {stage left} [list entry $core_left middle [expr {$centre - $fence_width / 2}] exit [expr {$core_right - $fence_width}]] {
  set region [odb::dbRegion_create $block ring_$stage]
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $spine_low] \
    [ord::microns_to_dbu [expr {$left + $fence_width}]] [ord::microns_to_dbu $spine_high]
  set group [odb::dbGroup_create $region ring_$stage]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "u_ring.u_ring_${stage}.*" [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts "ring_$stage: $count instances in [format %.1f $left] .. [format %.1f [expr {$left + $fence_width}]] um"
}

# pins by group and edge
set north_left [lindex $column_x 0]
set north_right [expr {[lindex $column_x 3] + $slice_width}]
set port0_right [expr {[lindex $column_x 1] + $slice_width}]
set port1_left [lindex $column_x 2]
set ahb_left [expr {$centre - 40}]
set ahb_right [expr {$centre + 40}]

set_io_pin_constraint -pin_names [get_ports {m0_axi_*}] -region top:$north_left-$ahb_left
set_io_pin_constraint -pin_names [get_ports {m1_axi_*}] -region top:$ahb_right-$north_right
set_io_pin_constraint -pin_names [get_ports {ahb_* hclk hresetn}] -region top:$ahb_left-$ahb_right
set_io_pin_constraint -pin_names [get_ports {s_seed_* m_edge_* m_feat_* clk rst_n}] \
  -region bottom:[expr {$centre - 150}]-[expr {$centre + 150}]

# A slice's chains leave it at a weak driver: their ports lie below the slice's own column. The top's
# chains are stitched after placement and take their ports by position.
for {set index 0} {$index < 8} {incr index} {
  set left [lindex $column_x [expr {$index / 2}]]
  set bits [lmap bit {0 1 2 3 4 5 6 7} {expr {8 * $index + $bit}}]
  set chain_ports [concat [lmap bit $bits {format {scan_in[%d]} $bit}] [lmap bit $bits {format {scan_out[%d]} $bit}]]
  set_io_pin_constraint -pin_names [get_ports $chain_ports] -region bottom:$left-[expr {$left + $slice_width}]
}
set bits {64 65 66 67 68 69 70 71 72 73 74 75 76 77 78 79}
set chain_ports [concat [lmap bit $bits {format {scan_in[%d]} $bit}] [lmap bit $bits {format {scan_out[%d]} $bit}]]
set_io_pin_constraint -pin_names [get_ports [concat {scan_en test_mode} $chain_ports]] -region bottom:$north_left-$north_right
set_io_pin_constraint -pin_names [get_ports {ring_in*}] -region left:$spine_low-$spine_high
set_io_pin_constraint -pin_names [get_ports {ring_out*}] -region right:$spine_low-$spine_high
set_io_pin_constraint -pin_names [get_ports {ring_in*}] -group -order
set_io_pin_constraint -pin_names [get_ports {ring_out*}] -group -order

# clocks through the centre channel, straight into the middle of the spine
set channel_centre [expr {($port0_right + $port1_left) / 2}]
place_pin -pin_name clk -layer M5 -location [list $channel_centre 0] -force_to_die_boundary
place_pin -pin_name hclk -layer M5 -location [list $channel_centre $die_height] -force_to_die_boundary

place_pins -hor_layers {M4 M6} -ver_layers M7 -min_distance 2 -min_distance_in_tracks

# the slice's tap master: one tap cell at both levels, so that a check of the merged layout that
# knows the top's taps knows the slices' too
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0 -halo_width_y 0

puts [format "die %.3f x %.3f um, spine %.3f .. %.3f um (%d rows), slice %.3f x %.3f um" \
  $die_width $die_height $spine_low $spine_high $spine_rows $slice_width $slice_height]

save_stage floorplan
