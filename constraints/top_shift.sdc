# Top, scan shift mode

# Scan clock on both clock ports
create_clock -name clk_pix -period 40.0 [get_ports clk_pix]
set_clock_uncertainty -setup 0.3 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.6 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Test mode bypasses the reset synchronizers, so the reset ports drive every flop directly.
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive for the whole shift, so no reset arc is live.
set_case_analysis 1 [get_ports rst_pix_n]
set_case_analysis 1 [get_ports rst_ring_n]

# Crossings between the clocks
# Chains never mix the clocks, so the only paths between them are functional crossings, which shift
# does not capture. They keep the functional bound, and hold is not checked across the clocks.
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_pix]
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_ring]

# Port drivers and loads
set pixel_inputs [get_ports {s_axis_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
  scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22]
  scan_in[23] scan_in[24]}]
set pixel_outputs [get_ports {m_axis_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
  scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]
  scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24]}]
set ring_inputs [get_ports {ring_in_* scan_in[25]}]
set ring_outputs [get_ports {ring_out_* scan_out[25]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [concat $pixel_outputs $ring_outputs]
source /opt/signoff/sdc.tcl

# Pixel-clock chains and ports, at half the scan period
set pixel [at_mean_arrival clk_pix]
set_input_delay {*}$pixel -max 20.0 $pixel_inputs
set_input_delay {*}$pixel -min 0.0 $pixel_inputs
set_output_delay {*}$pixel -max 20.0 $pixel_outputs
set_output_delay {*}$pixel -min 0.0 $pixel_outputs

# Ring-clock chain and ports
set ring [at_mean_arrival clk_ring]
set_input_delay {*}$ring -max 20.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 20.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs
