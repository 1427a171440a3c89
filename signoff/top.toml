# Top level
include = ["signoff/top.limits.toml", "signoff/top.supplies.toml"]
design = "design.json"

# Double every tool's time-out: the routing check of one tile over the lanes took 23 of its 30
# minutes on run 9, and a busier machine would stop it.
patience = 2

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# Budgets of the ports that the specification leaves to the implementation (scan, clocks, resets)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 5.0]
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
sdc = ["constraints/top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top_shift.sdc"]

[[macro]]
name = "lut_lane"
lef = "build/lane/lut_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/lut_lane_slow.lib", typical = "build/lane/lut_lane_typ.lib", fast = "build/lane/lut_lane_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Input registers clocked early by the tree
[[timing.offset]]
name = ["u_split.g_lane*", "u_split.px_*", "u_split.user*", "u_split.last*", "u_node.in_data*", "u_node.in_valid*", "u_node.previous_valid*"]
reason = "the tree clocks the input registers 0.6 ns ahead of the other registers (input_clock_advance in the top's flow settings), so that inputs with a minimum delay of 0 meet hold without delay cells; on the routed top, at the slow corner with sign-off's extraction, the final stage measures them 0.54 to 0.69 ns ahead of the mean clock arrival on clk_pix and 0.61 ns on clk_ring. The output registers, asked 0.15 ns behind (output_clock_delay), measure 0.46 to 0.51 ns behind on clk_pix and 0.15 to 0.16 ns on clk_ring and are not in this group"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_ring_n"]
modes = ["func"]
reason = "outside test mode each reset port reaches only two-stage synchronizers: rst_pix_n one in clk_pix and two in clk_ring, one of which it clears at once and whose output a single register samples before any decision, and rst_ring_n one in each clock; every other register takes a reset that a synchronizer asserts and releases on its own clock edge"

# Write FIFO between the ring and pixel clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray", "u_fifo.write_gray"]
reason = "each bit of the Gray pointers enters its own two-stage synchronizer in the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.pix_halt", "u_fifo.ring_halt"]
reason = "each side's halt flag enters a two-stage synchronizer in the other clock before it clears a pointer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].value"]
to = ["u_broadcast.beat_data", "u_broadcast.data_high", "u_broadcast.data_low"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written, and it is not written again until the synchronized read pointer has passed it"

# Outline frozen at RTL freeze
[[goal]]
figure = "die_width_um"
max = 2957.84

[[goal]]
figure = "die_height_um"
max = 2366.27

[[goal]]
figure = "die_area_um2"
max = 7000000.0
