# Lane partition after the late kit ECO
include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/synth.v"
def = "build/lane_eco/final.def"
gds = "build/lane_eco/final.gds"

# Derived kit: raised wire capacitance, banned cells removed
[platform]
lef = ["build/kit_eco/sg13g2_tech.lef", "build/kit_eco/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
lib = ["build/kit_eco/sg13g2_stdcell_slow_1p08V_125C.lib"]
rcx = "build/kit_eco/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = ["build/kit_eco/sg13g2_stdcell_typ_1p20V_25C.lib"]
rcx = "build/kit_eco/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = ["build/kit_eco/sg13g2_stdcell_fast_1p32V_m40C.lib"]
rcx = "build/kit_eco/IHP_rcx_patterns.rules"

# The frozen layout that the ECO starts from
# Placement is not kept: an upsized cell that no longer fits its place is moved by the legalizer,
# which moved four resized cells in the lane and one at the top in run 19.
[frozen]
start = "build/lane/final.def"
keep = ["logic", "pins", "pin_order", "outline"]
reason = "the late kit is taken by an ECO on the signed-off layout, which adds and resizes cells, keeps every unchanged cell in its place and moves no macro, lane or pin"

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
reason = "the tree clocks the input registers 0.3 ns ahead of the other registers and the output registers 0.4 ns behind them (input_clock_advance and output_clock_delay in the lane's flow settings), so that ports with a minimum delay of 0 meet hold without delay cells; on the ECO lane, at the slow corner with sign-off's extraction on the derived kit, the ECO stage measures the input registers 0.34 to 0.38 ns ahead of the mean clock arrival and the output registers 0.40 to 0.48 ns behind it"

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
