source $::env(FLOW_DIR)/common/libraries.tcl
read_physical_views
read_def $::env(RESULTS_DIR)/$::env(STAGE).def

save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $::env(RESULTS_DIR)/$::env(STAGE).png]
