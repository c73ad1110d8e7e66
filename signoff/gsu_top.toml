include = "signoff/gsu_top.limits.toml"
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
