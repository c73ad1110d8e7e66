rtl/gsu_hash.v
rtl/gsu_sram_128x64.v
rtl/gsu_remap_wbuf.v
rtl/gsu_remap_node_fifo.v
rtl/gsu_remap.v
tb/models/fakeram7_128x64.v
tb/unit/gsu_remap_tb.sv
