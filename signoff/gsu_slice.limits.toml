kind = "block"
kit = "asap7"

# twice the 24,000-cell estimate of a slice
cells = 48000

# 3% at 1.25 times peak power is 2.4% at peak power, shared 1.8% top and 0.6% slice
[limits]
ir_drop_pct = 0.6

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[routing]
top_layer = "M5"
top_supply_layer = "M6"

# peak run, SRAMs at the power the hand-off sheet gives for IR drop
[power]
workload = "test=peak"
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_128x64 = 0.8

# outline at RTL freeze: 53% utilization at about 1.8:1
[[goal]]
figure = "die_area_um2"
max = 29400
