source $::env(FLOW_DIR)/common/libraries.tcl
set corners {slow fast}

read_physical_views

# the slice's hand-off views stand in for it at the top
if {[info exists ::env(SLICE_LIB)]} {
  source $::env(FLOW_DIR)/top/views.tcl
  read_top_libraries $corners
  read_lef $::env(SLICE_LEF)
} else {
  read_libraries $corners
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

# Parasitics ahead of the SDC, so that the port budgets count from the routed tree at both
# sign-off corners. With timing_model set, the SDC leaves out its driving cells, as for the
# timing views.
set ::clock_tree_built 1
if {$::env(TIMING_MODEL)} {
  set ::timing_model 1
}
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(OUT)
