set period 1250
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# functional mode: clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# the timing model counts a clock port's driving cell into every arc, so the hand-off
# views set timing_model and leave the drivers to the top level.
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# memories with a typical view only get twice the derate
set typical_only [get_lib_cells -quiet {*/fakeram7_128x64 */fakeram_256x128}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# every port meets a register next to its pin, so the top keeps 70% of the cycle on each side
set outside [expr {0.70 * $period}]

# rst_n resets every register of the slice through its own tree, so it takes half the cycle inside
set_input_delay {*}$core -max [expr {0.5 * $period}] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# configuration, control and status
set control_inputs [get_ports {slice_id* cfg_* ctl_*}]
set_input_delay {*}$core -max $outside $control_inputs
set_input_delay {*}$core -min 0 $control_inputs
set_output_delay {*}$core -max $outside [get_ports sts_*]
set_output_delay {*}$core -min 0 [get_ports sts_*]

# seeds
set_input_delay {*}$core -max $outside [get_ports {seed_valid seed_id* seed_pos*}]
set_input_delay {*}$core -min 0 [get_ports {seed_valid seed_id* seed_pos*}]
set_output_delay {*}$core -max $outside [get_ports seed_credit]
set_output_delay {*}$core -min 0 [get_ports seed_credit]

# memory reads
set read_inputs [get_ports {ar_credit r_valid r_data* r_id* r_resp* r_last}]
set read_outputs [get_ports {ar_valid ar_addr* ar_id* ar_len}]
set_input_delay {*}$core -max $outside $read_inputs
set_input_delay {*}$core -min 0 $read_inputs
set_output_delay {*}$core -max $outside $read_outputs
set_output_delay {*}$core -min 0 $read_outputs

# request and response crossbars
set xbar_inputs [get_ports {xbar_req_out_credit* xbar_req_in_valid xbar_req_in_data*
                            xbar_rsp_out_credit* xbar_rsp_in_valid xbar_rsp_in_data*}]
set xbar_outputs [get_ports {xbar_req_out_valid xbar_req_out_dest* xbar_req_out_data* xbar_req_in_credit
                             xbar_rsp_out_valid xbar_rsp_out_dest* xbar_rsp_out_data* xbar_rsp_in_credit}]
set_input_delay {*}$core -max $outside $xbar_inputs
set_input_delay {*}$core -min 0 $xbar_inputs
set_output_delay {*}$core -max $outside $xbar_outputs
set_output_delay {*}$core -min 0 $xbar_outputs

# edge and feature streams
set stream_inputs [get_ports {edge_credit feat_credit}]
set stream_outputs [get_ports {edge_valid edge_data* feat_valid feat_data* feat_lid*}]
set_input_delay {*}$core -max $outside $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max $outside $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# scan chains at half the cycle, as the top gives its own scan ports
set_input_delay {*}$core -max [expr {0.5 * $period}] [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max [expr {0.5 * $period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
