create_clock -name clk -period 1250 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# functional mode: scan shift and the reset bypass are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# the timing model counts a clock port's driving cell into every arc, so the hand-off
# views set timing_model and leave the drivers to the chip level.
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
set fabric [at_mean_arrival hclk]

# memory ports
set axi_inputs [get_ports {m0_axi_arready m0_axi_rvalid m0_axi_rdata* m0_axi_rid* m0_axi_rresp* m0_axi_rlast
                           m1_axi_arready m1_axi_rvalid m1_axi_rdata* m1_axi_rid* m1_axi_rresp* m1_axi_rlast}]
set axi_outputs [get_ports {m0_axi_arvalid m0_axi_araddr* m0_axi_arid* m0_axi_arlen* m0_axi_arsize* m0_axi_arburst* m0_axi_rready
                            m1_axi_arvalid m1_axi_araddr* m1_axi_arid* m1_axi_arlen* m1_axi_arsize* m1_axi_arburst* m1_axi_rready}]
set_input_delay {*}$core -max 560 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 560 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# streams
set stream_inputs [get_ports {s_seed_tvalid s_seed_tdata* s_seed_tlast m_edge_tready m_feat_tready}]
set stream_outputs [get_ports {s_seed_tready m_edge_tvalid m_edge_tdata* m_edge_tlast
                               m_feat_tvalid m_feat_tdata* m_feat_tuser* m_feat_tlast}]
set_input_delay {*}$core -max 440 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 440 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# ring
set_input_delay {*}$core -max 500 [get_ports ring_in*]
set_input_delay {*}$core -min 0 [get_ports ring_in*]
set_output_delay {*}$core -max 500 [get_ports ring_out*]
set_output_delay {*}$core -min 0 [get_ports ring_out*]

# register port
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan and test ports at half the period of their chain's clock; chain 79 is the hclk chain
set core_chains {}
for {set bit 0} {$bit < 79} {incr bit} {
  lappend core_chains $bit
}
set core_scan_inputs [get_ports [concat {scan_en test_mode} [lmap bit $core_chains {format {scan_in[%d]} $bit}]]]
set core_scan_outputs [get_ports [lmap bit $core_chains {format {scan_out[%d]} $bit}]]
set_input_delay {*}$core -max 625 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 625 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 1250 [get_ports {scan_in[79]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[79]}]
set_output_delay {*}$fabric -max 1250 [get_ports {scan_out[79]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[79]}]

# clk and hclk are asynchronous. Every crossing goes through gsu_sync or gsu_cdc_bus,
# so the bus only has to settle within one clk period ahead of the synchronised strobe.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# fabric reset, released synchronously to hclk by the bus like the AHB inputs
set_input_delay {*}$fabric -max 1250 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# hresetn also enters the clk domain through a reset synchronizer in the configuration crossing.
# This bound counts from the hclk edge, so the port's path gets one clk period beyond its input delay.
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]

# The core reset asserts asynchronously and is released through gsu_reset_sync. The zero input
# delay only ties it to clk, at the port's own edge and not the tree's mean arrival, because the
# scan bypass after the distribution registers leaves timing arcs from the pin to every register
# that test_mode cuts only logically. The bound replaces the setup check and no hold check is made.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
