# Top settings

set design_top lut_top
set sdc constraints/top_func.sdc
set macro_masters {}
set block_lefs [list build/lane/lut_lane.lef]
set block_libs [list build/lane/lut_lane_slow.lib]

# Floorplan
# The lane pitch (lane width plus channel) is a whole number of strap pitches, so that the top's
# straps line up with both lane columns.
set lane_master lut_lane
set channel 36.96
set west_strip 14.4
set east_strip 350.0
set keep_out 350.0
set aspect 0.8
set target_utilization 0.64
set region_margin 4.8
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# Column and row (0 is south) of each lane, in the order of the lanes' names (u_lane0 to u_lane3)
set lane_places {{0 1} {0 0} {1 1} {1 0}}

# Pins
set west_pins {clk_pix clk_ring rst_pix_n rst_ring_n s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tdata*}
set east_pins {m_axis_tvalid m_axis_tuser m_axis_tlast m_axis_tdata*}
set north_ring_pins {ring_in_valid ring_in_data* ring_out_valid ring_out_data*}
set north_scan_pins {scan_en test_mode scan_in* scan_out*}

# Routing
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-Metal5

# Power grid, matching the lane's straps
set strap_width 2.2
set strap_pitch 77.28
set lane_strap_offset 20.0

# Scan chains of the top's own flops
set scan_chain_limit 1000
set scan_chain_ports {
  {scan_in[24] scan_out[24] clk_pix}
  {scan_in[25] scan_out[25] clk_ring}
}
# First stages of the synchronizer wrappers (lut_sync_bit, lut_reset_sync) are their capture registers
set first_stage_pattern {*.capture*}

# Placement
set place_density 0.70

# Floorplan check
set utilization_limit 0.80
set top_routing_layer TopMetal1
set channel_limit 40.0
