kind = "block"
kit = "asap7"

# twice the 17,000-cell estimate of the top level's own logic
cells = 34000

# 3% at 1.25 times peak power is 2.4% at peak power, shared 1.8% top and 0.6% slice
[limits]
ir_drop_pct = 1.8

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.port]]
name = ["m0_axi_*", "m1_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["s_seed_*", "m_edge_*", "m_feat_*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["ring_in", "ring_out"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"

# peak run; each slice brings its own run's power, SRAMs included
[power]
workload = "test=peak"

[[goal]]
figure = "bench_sustained_inserts_per_cycle"
min = 5.0

[[goal]]
figure = "bench_feature_rows_per_cycle"
min = 1.0

# outline at RTL freeze: eight slices, 8 um channels, the spine and the bump array
[[goal]]
figure = "die_area_um2"
max = 369000
