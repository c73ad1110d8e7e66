source $::env(FLOW_DIR)/top/views.tcl
read_top_libraries slow
read_db $::env(RESULTS_DIR)/final.odb

# every routed layer is closed over the block, so the chip level meets it at its pins and bumps
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN).lef
