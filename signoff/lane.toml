# Lane partition
include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/synth.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"

# Port budgets toward the top
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Port registers clocked apart by the tree
[[timing.offset]]
name = ["pixel_data*", "pixel_valid*", "config_data*", "config_valid*", "px_out_*", "u_config.u_queue.busy*"]
reason = "the tree clocks the input registers 0.3 ns ahead of the other registers and the output registers 0.4 ns behind them (input_clock_advance and output_clock_delay in the lane's flow settings), so that ports with a minimum delay of 0 meet hold without delay cells; on the routed lane, at the slow corner with sign-off's extraction, the final stage measures the input registers 0.33 to 0.38 ns ahead of the mean clock arrival and the output registers 0.38 to 0.45 ns behind it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Lane-level bench for what only the lane's own ports can carry
[[extra_bench]]
top = "lut_lane_tb"
files = ["tb/lut_tb_pkg.sv", "tb/lut_lane_tb.sv"]
plusargs = ["+test=queue +seed=3", "+test=bus +seed=4", "+test=matrix +seed=5", "+test=toe +seed=6"]

# Outline frozen at RTL freeze
[[goal]]
figure = "die_width_um"
max = 1276.8

[[goal]]
figure = "die_height_um"
max = 1156.68
