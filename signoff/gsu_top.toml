include = ["signoff/gsu_top.limits.toml", "signoff/gsu_top.bumps.toml"]
design = "designs/gsu_top.json"
patience = 3

[files]
synth = "build/gsu_top/1_synth.v"
def = "build/gsu_top/final.def"
gds = "build/gsu_top/final.gds"

[[macro]]
name = "gsu_slice"
lef = "build/gsu_slice/gsu_slice.lef"
gds = "build/gsu_slice/final.gds"
lib = { slow = "build/gsu_slice/gsu_slice_slow.lib", typical = "build/gsu_slice/gsu_slice_typical.lib", fast = "build/gsu_slice/gsu_slice_fast.lib" }

# bump cells carry only supply, on the Pad layer
[[macro]]
name = "BUMP_VDD"
lef = "build/gsu_top/bump.lef"
model = ["tb/models/BUMP_VDD.v"]

[[macro]]
name = "BUMP_VSS"
lef = "build/gsu_top/bump.lef"
model = ["tb/models/BUMP_VSS.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/gsu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsu_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first placement"

[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.25]

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp", "m0_axi_araddr[0]", "m0_axi_araddr[1]", "m0_axi_araddr[2]", "m0_axi_araddr[3]", "m0_axi_araddr[4]", "m0_axi_araddr[5]", "m1_axi_araddr[0]", "m1_axi_araddr[1]", "m1_axi_araddr[2]", "m1_axi_araddr[3]", "m1_axi_araddr[4]", "m1_axi_araddr[5]", "m0_axi_arsize", "m1_axi_arsize", "m0_axi_arburst", "m1_axi_arburst", "m0_axi_arlen[1]", "m0_axi_arlen[2]", "m0_axi_arlen[3]", "m0_axi_arlen[4]", "m0_axi_arlen[5]", "m0_axi_arlen[6]", "m0_axi_arlen[7]", "m1_axi_arlen[1]", "m1_axi_arlen[2]", "m1_axi_arlen[3]", "m1_axi_arlen[4]", "m1_axi_arlen[5]", "m1_axi_arlen[6]", "m1_axi_arlen[7]"]
reason = "the interface fixes them: zero wait states and OKAY on AHB, 64-byte aligned INCR reads of one or two beats"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are words, and only HTRANS[1] tells an active transfer (NONSEQ or SEQ) from IDLE or BUSY"

# configuration and status cross by a toggle handshake with held data
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_config_cdc.ack", "u_regs.u_config_cdc.request", "u_regs.u_status_cdc.ack", "u_regs.u_status_cdc.request"]
reason = "request and acknowledge toggles of both handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_config_cdc.hold_data"]
to = ["u_regs.u_config_cdc.copy_n"]
reason = "held while the request toggle is in flight and taken two synchronizer stages after it changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_status_cdc.hold_data"]
to = ["u_regs.u_status_cdc.copy_n"]
reason = "held while the request toggle is in flight and taken two synchronizer stages after it changes"

# each domain learns that the other is in reset through a synchronizer
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_regs.u_config_cdc.u_src_reset_sync.stage1", "u_regs.u_config_cdc.u_src_reset_sync.stage2"]
reason = "the register reset, asserted at once and released through a reset synchronizer in clk: the configuration copy is marked stale through a two-flop synchronizer after it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n[8]"]
reason = "the core reset, asserted at once and released through a reset synchronizer in hclk: it clears the hclk side of the configuration handshake, and the status copy is marked stale through a two-flop synchronizer after it"

[[crossing]]
scheme = "reset"
from = ["u_regs.u_status_cdc.u_src_alive_sync.stage2"]
to = ["u_regs.u_status_cdc.u_link_reset_sync.stage1", "u_regs.u_status_cdc.u_link_reset_sync.stage2"]
reason = "the core reset as hclk sees it after the status crossing's synchronizers, asserted at once and released through a reset synchronizer in clk: it clears the clk side of the status handshake"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset_sync.stage1", "u_clk_reset_sync.stage2"]
modes = ["func"]
reason = "core reset: asserted at once, released through the synchronizer; test mode bypasses it after the distribution registers"

# release 1.1: the top's repair buffering recovered
[[goal]]
figure = "cell_area_um2"
max = 14000

[[goal]]
figure = "power_mw"
max = 408
