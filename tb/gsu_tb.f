--timescale 1ns/1ps
rtl/gsu_axi_port.v
rtl/gsu_cdc_bus.v
rtl/gsu_clock_gate.v
rtl/gsu_csr_walker.v
rtl/gsu_dispatch.v
rtl/gsu_edge_merge.v
rtl/gsu_feat_merge.v
rtl/gsu_hash.v
rtl/gsu_landing_buf.v
rtl/gsu_regs.v
rtl/gsu_remap.v
rtl/gsu_remap_node_fifo.v
rtl/gsu_remap_wbuf.v
rtl/gsu_reset_bypass.v
rtl/gsu_reset_sync.v
rtl/gsu_ring.v
rtl/gsu_ring_stage.v
rtl/gsu_rr_arbiter.v
rtl/gsu_sampler.v
rtl/gsu_sampler_context.v
rtl/gsu_slice.v
rtl/gsu_sram_128x64.v
rtl/gsu_sram_256x128.v
rtl/gsu_sync.v
rtl/gsu_top.v
rtl/gsu_xbar.v
tb/models/fakeram7_128x64.v
tb/models/fakeram_256x128.v
tb/models/ICGx1_ASAP7_75t_L.v
tb/models/INVx1_ASAP7_75t_L.v
tb/models/AO22x1_ASAP7_75t_L.v
tb/gsu_tb_pkg.sv
tb/gsu_tb_mem.sv
tb/gsu_tb.sv
