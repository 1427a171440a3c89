# Lukmanier-LUT lane partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
# planned size 24,000 cells; ceiling at twice that
cells = 48000

[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 9.259
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_pix"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[limits]
# lane share of the 3% static drop per rail
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"
