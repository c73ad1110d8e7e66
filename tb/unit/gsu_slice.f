rtl/gsu_hash.v
rtl/gsu_sram_128x64.v
rtl/gsu_sram_256x128.v
rtl/gsu_remap_wbuf.v
rtl/gsu_remap_node_fifo.v
rtl/gsu_remap.v
rtl/gsu_clock_gate.v
rtl/gsu_csr_walker.v
rtl/gsu_sampler_context.v
rtl/gsu_sampler.v
rtl/gsu_landing_buf.v
rtl/gsu_slice.v
tb/models/fakeram7_128x64.v
tb/models/fakeram_256x128.v
tb/models/ICGx1_ASAP7_75t_L.v
tb/unit/gsu_slice_tb.sv
