# Lane settings

set design_top lut_lane
set sdc constraints/lane_func.sdc
set macro_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
set block_lefs {}
set block_libs {}

# Floorplan
set row_macro RM_IHPSG13_1P_512x32_c2_bm_bist
set band_macro RM_IHPSG13_1P_1024x64_c2_bm_bist
set lane_width 1276.8
set lane_height_max 1160.0
set target_utilization 0.64
set macro_halo_x 4.8
set macro_halo_y 3.78
set pin_layer Metal3

# West edge pins in order from south to north, east edge likewise
set west_pins {lane_id* cfg_data* cfg_start cfg_valid rst_pix_n clk_pix scan_en scan_in* px_in_valid px_in_sof px_in_eol px_in_data*}
set east_pins {cfg_busy scan_out* px_out_valid px_out_sof px_out_eol px_out_data*}

# Routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# Scan
set scan_chains 6
set scan_chain_limit 1000

# Placement
set place_density 0.70

# Power grid
# The strap pitch divides the lane pitch of the top (lane width plus channel), so that the top's
# TopMetal1 straps run exactly over those of both lane columns.
set strap_width 2.2
set strap_pitch 77.28
set strap_offset 20.0

# Scan chains: scan input, scan output and clock port of each
set scan_chain_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_chain_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]" clk_pix]
}
set first_stage_pattern ""

# Floorplan check
# Placement repair adds buffers to the cells that sized the band at 64%, so the placed figure may
# run a few points over.
set utilization_limit 0.70
set top_routing_layer Metal5
