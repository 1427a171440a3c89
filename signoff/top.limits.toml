# Lukmanier-LUT top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
# planned size 16,000 cells of its own; ceiling at twice that
cells = 32000

[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 9.259
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_pix"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_ring"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 8.0]
load_ff = 10

[limits]
# top share of the 3% static drop per rail
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_mpixels_per_s"
min = 432.0

[[goal]]
figure = "bench_latency_cycles"
max = 24

# outline at RTL freeze: the 7.0 mm2 limit binds, since 64% at the measured cell area would need more
[[goal]]
figure = "die_area_um2"
max = 7000000.0
