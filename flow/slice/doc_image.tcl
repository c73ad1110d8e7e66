source $::env(FLOW_DIR)/common/libraries.tcl
read_physical_views
read_def $::env(RESULTS_DIR)/$::env(STAGE).def

# routed slice with its signal wiring, supply hidden
save_image -resolution 0.3 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $::env(IMAGE)]
