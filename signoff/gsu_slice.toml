include = "signoff/gsu_slice.limits.toml"
design = "designs/gsu_slice.json"

[files]
synth = "build/gsu_slice/1_synth.v"
def = "build/gsu_slice/final.def"
gds = "build/gsu_slice/final.gds"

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

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["slice_id*", "cfg_*", "ctl_*", "sts_*"]
modes = ["func"]
input_pct = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name = ["seed_*"]
modes = ["func"]
input_pct = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name = ["ar_*", "r_*"]
modes = ["func"]
input_pct = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name = ["xbar_*"]
modes = ["func"]
input_pct = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name = ["edge_*", "feat_*"]
modes = ["func"]
input_pct = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0, 3.0]
output_ns = [0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[allow]]
what = "unread_input"
names = ["cfg_rowptr_base[0]", "cfg_rowptr_base[1]", "cfg_rowptr_base[2]"]
reason = "row pointers are 8-byte words, so the interface takes the base's low three bits as 0"

[[allow]]
what = "unread_input"
names = ["r_resp[0]"]
reason = "SLVERR and DECERR are reported alike, and OKAY and EXOKAY differ only in bit 0"

[[allow]]
what = "unread_input"
names = ["r_last"]
reason = "every read is one beat but a pointer pair's burst, whose halves the walker tells apart by a flag of its entry"
