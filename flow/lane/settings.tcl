# Lane settings

set design_top lut_lane
set sdc constraints/lane_func.sdc
set macro_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
set block_lefs {}
set block_gds {}
set block_libs {}

# Floorplan
set row_macro RM_IHPSG13_1P_512x32_c2_bm_bist
set band_macro RM_IHPSG13_1P_1024x64_c2_bm_bist
set lane_width 1276.8
set lane_height_max 1160.0
set target_utilization 0.64
# The halo keeps the cells' n-well 1.8 um from the memories' own (the kit's NW.b1). At 1.44 um the
# deck found 108 places where the wells came 0.8 to 1.5 um apart, along the macro rows and beside
# the pair macro.
set macro_halo_x 2.4
set macro_halo_y 2.4
set pin_layer Metal3

# West edge pins in order from south to north, east edge likewise
set west_pins {lane_id* cfg_data* cfg_start cfg_valid rst_pix_n clk_pix scan_en scan_in* px_in_valid px_in_sof px_in_eol px_in_data*}
set east_pins {cfg_busy scan_out* px_out_valid px_out_sof px_out_eol px_out_data*}

# Scan
set scan_chain_limit 1000

# Placement
set place_density 0.70
set port_diodes 1

# Power grid
# The strap pitch divides the lane pitch of the top (lane width plus channel), so that the top's
# TopMetal1 straps run exactly over those of both lane columns.
set strap_width 2.2
set strap_pitch 77.28
set strap_offset 20.0

# Scan chains, all on the pixel clock
set own_chain_clocks {clk_pix}
set first_stage_pattern ""

# Clock tree
# The memories lead the registers by 1.0 ns, so that the 1024x64 read (7.7 ns with derates) meets
# setup into its data registers and the memories' data inputs meet hold on extracted wires. At
# 0.75 ns the write data missed hold by up to 0.19 ns once extracted.
# The input registers lead by 0.3 ns, which covers hold against the inputs' minimum delay of 0.
# The output registers lag by 0.4 ns. At the top the merge registers that capture the lanes'
# outputs must lag the mean too, for hold at the block's outputs, and with a lane lag of 0.2 ns the
# top needed 390 hold buffers on the lanes' outputs (3.2% of its area). The larger lag costs the
# lane about 200 hold buffers on its output registers' own inputs instead (0.3% of its area).
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_skew_limit 0.15
set clock_spread_limit 0.3
# The lane's clock port sits beside its tree, whose edges stay under 0.2 ns at the slow corner.
set clock_wire_repair 0
set macro_clock clk_pix
set macro_clock_masters $macro_masters
set macro_clock_pin A_CLK
set macro_clock_advance 1.0
set input_clock_advance 0.3
set input_logic_depth 0
set output_clock_delay 0.4
set quiet_outputs {scan_out*}
set quiet_inputs {clk_pix rst_pix_n scan_en}

# Repair
# Slew and capacitance keep 15% in hand, since sign-off's slow corner takes the extracted
# capacitance 1.12 times over, which put one net 4% over its limit.
set design_margin 15
set setup_margin 0.05
set hold_margin 0.03

# Routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set layer_adjustments {Metal2 0.3 Metal3 0.3 Metal4-Metal5 0.15}
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Floorplan check
# The check holds the lane to the specification's 64%. The lane misses it, and the miss stands
# in signoff/pending under lane_utilization until it is met.
set utilization_limit 0.64
set utilization_key lane_utilization
set top_routing_layer Metal5
