include = "signoff/gsu_slice.limits.toml"
design = "designs/gsu_slice.json"

[files]
synth = "build/gsu_slice/1_synth.v"
def = "build/gsu_slice/6_final.def"
gds = "build/gsu_slice/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/gsu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsu_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first placement"
