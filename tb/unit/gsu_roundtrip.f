rtl/gsu_clock_gate.v
tb/models/ICGx1_ASAP7_75t_L.v
rtl/gsu_rr_arbiter.v
rtl/gsu_xbar.v
rtl/gsu_hash.v
rtl/gsu_sram_128x64.v
tb/models/fakeram7_128x64.v
rtl/gsu_remap_wbuf.v
rtl/gsu_remap_node_fifo.v
rtl/gsu_remap.v
tb/unit/gsu_roundtrip_tb.sv
