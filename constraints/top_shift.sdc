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

# Chains by clock
# The lanes' chains and the top's first chain (0 to 24) shift on the pixel clock, and every later
# chain on the ring clock.
set pixel_chains 25
set pixel_scan_inputs {}
set pixel_scan_outputs {}
set ring_scan_inputs {}
set ring_scan_outputs {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  if {$chain < $pixel_chains} {
    lappend pixel_scan_inputs "scan_in\[$chain\]"
    lappend pixel_scan_outputs "scan_out\[$chain\]"
  } else {
    lappend ring_scan_inputs "scan_in\[$chain\]"
    lappend ring_scan_outputs "scan_out\[$chain\]"
  }
}

# Port drivers and loads
set pixel_inputs [concat [get_ports s_axis_*] [get_ports $pixel_scan_inputs]]
set pixel_outputs [concat [get_ports m_axis_*] [get_ports $pixel_scan_outputs]]
set ring_inputs [concat [get_ports ring_in_*] [get_ports $ring_scan_inputs]]
set ring_outputs [concat [get_ports ring_out_*] [get_ports $ring_scan_outputs]]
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
