# Top settings

set design_top lut_top
set sdc constraints/top_func.sdc
set macro_masters {}
set block_lefs [list build/lane/lut_lane.lef]
set block_gds [list build/lane/final.gds]
set block_libs [list build/lane/lut_lane_slow.lib]

# Floorplan
# The lane pitch (lane width plus channel) is a whole number of strap pitches, so that the top's
# straps line up with both lane columns.
set lane_master lut_lane
set channel 36.96
# The west strip holds one scan flop (16.8 um) a row beside the lane edge halo, and at 17.28 um the
# die stays within 7.0 mm2.
set west_strip 17.28
set east_strip 350.0
set keep_out 350.0
set aspect 0.8
set target_utilization 0.64
# Placement repair, the clock tree and hold repair took the top's cells from 135,129 um2 with scan
# flops at the floorplan to 171,519 um2 routed in run 11 and to 167,300 um2 in run 12. At 0.25
# (run 14) the tree let the lanes lead the top's registers by 0.3 ns more, and hold repair at the
# merge registers took 1,348 hold cells.
set repair_allowance 0.27
# Channel rows open to cells, besides those at the junction
set channel_open_rows 2
set region_margin 4.8
set input_pattern u_split.*
# Registers repeated for each lane, placed beside their lane, and how far the junction's fence
# reaches along the channel on either side of the junction
set lane_copy_patterns {u_broadcast.cfg_data* u_broadcast.cfg_valid* u_broadcast.cfg_start*}
set junction_reach 150.0
# The top's placed and routed cells keep one site from the lanes' west edges. Rows that touched the
# lanes left 24 Metal1 spacing faults in the router's view, between the top's rails and the lanes'
# drawn Metal1 near their west edges. After routing, the site between the rows and each lane takes
# a one-site fill cell (fill_block_edges in the flow's setup): across a bare site the kit's cells,
# whose p-select reaches 0.07 to 0.30 um past their edges, stood as little as 0.17 um apart in
# p-select against the kit's 0.31 um (rule pSD.b), while the fill cell abuts both rows so that
# p-select, n-wells and rails join as in any row.
set lane_edge_halo 0.48
# The west strip's rows are then 16.8 um long, which takes sg13g2_sdfrbpq_1 but not the 17.28 um of
# sg13g2_sdfrbpq_2, so repair buffers the input register's loads instead of upsizing its flops.
set level_dont_use {sg13g2_sdfrbpq_2}
# The channel's rows keep clear of the lanes' edges, where their macros lie.
set macro_halo_x 0.0
set macro_halo_y 2.4
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# Column and row (0 is south) of each lane, in the order of the lanes' names (u_lane0 to u_lane3)
set lane_places {{0 1} {0 0} {1 1} {1 0}}

# Pins
set west_pins {clk_pix clk_ring rst_pix_n rst_ring_n s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tdata*}
set east_pins {m_axis_tvalid m_axis_tuser m_axis_tlast m_axis_tdata*}
set north_ring_pins {ring_in_valid ring_in_data* ring_out_valid ring_out_data*}
set north_scan_pins {scan_en test_mode scan_in* scan_out*}

# Power grid, matching the lane's straps
set strap_width 2.2
set strap_pitch 77.28
set lane_strap_offset 20.0
set west_strap_offset 2.4
set west_strap_spacing 7.88

# Scan chains of the top's own flops
set scan_chain_limit 1000
# The first own chain (24, after the lanes' 24) shifts on the pixel clock and every later one on the
# ring clock.
set own_chain_clocks {clk_pix clk_ring}
# First stages of the synchronizer wrappers (lut_sync_bit, lut_reset_sync) are their capture registers
set first_stage_pattern {*.capture*}

# Placement
set place_density 0.70
set port_diodes 0

# Clock tree
# The top's input registers lead by 0.6 ns, which covers hold against the inputs' minimum delay of
# 0. The lead is twice the lane's because the top's clock latency of about 3 ns loses 0.3 ns of hold
# to the 5% derates alone. The output registers lag by 0.15 ns for the outputs' hold. They also
# capture the lanes' outputs, where a lag of 0.2 ns cost 130 hold buffers, so the lag stays small.
# The lanes stay on the tree: a lag of 0.3 ns moved 300 hold buffers from their outputs to their
# inputs.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_skew_limit 0.15
set clock_spread_limit 0.3
# The top's clock ports lie far from the lane columns and the ring logic, and the wires from them
# carried edges of 0.44 ns (clk_pix) and 0.89 ns (clk_ring) at the slow corner unbuffered.
set clock_wire_repair 1
# Leaf clusters span 150 um at most. The stream's input registers sit along the west edge, and one
# leaf that gathered three of them over 609 um gave their clock pins edges of 169 ps at the typical
# corner, over the 150 ps limit.
set clock_cluster_diameter 150
set macro_clock clk_pix
set macro_clock_masters {lut_lane}
set macro_clock_pin clk_pix
set macro_clock_advance 0
set input_clock_advance 0.6
# Only registers that an input loads directly are clocked early. With those behind one gate too
# (the stream's sideband flops), the mean arrival moved with them and hold buffers rose to 1,688.
set input_logic_depth 0
set output_clock_delay 0.15
set quiet_outputs {scan_out*}
set quiet_inputs {clk_pix clk_ring rst_pix_n rst_ring_n scan_en test_mode}

# Repair
# Slew and capacitance keep 15% in hand, since sign-off's slow corner takes the extracted
# capacitance 1.12 times over, which put one net 4% over its limit.
set design_margin 15
# Sign-off's fast corner reads hold up to 0.02 ns worse than the router's extraction, so the margin
# covers that.
set setup_margin 0.05
set hold_margin 0.03

# Routing
set signal_layers Metal2-TopMetal1
# The clocks may climb to TopMetal1, since the lanes block Metal2 to Metal5 and a tree held below
# them detours through the channels: the mean clock arrival then grew by 0.4 ns from placement to
# global route, and the port budgets and hold repair followed it.
set clock_layers Metal2-TopMetal1
# Little capacity is held back. With 0.3 on Metal2 and Metal3 and 0.15 above, 238 edges of global
# routing were over the reduced capacity where the west strip meets the horizontal channel.
set layer_adjustments {Metal2 0.1 Metal3 0.1 Metal4-TopMetal1 0}
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Floorplan check
# The top is sized to the specification's 64% and is held within two points of it.
set utilization_limit 0.66
set utilization_floor 0.62
set utilization_key top_utilization
set top_routing_layer TopMetal1
set channel_limit 40.0
