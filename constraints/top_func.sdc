# Top, functional mode

# Pixel clock
create_clock -name clk_pix -period 9.259 [get_ports clk_pix]
set_clock_uncertainty -setup 0.3 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

# Ring clock
create_clock -name clk_ring -period 20.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.6 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan held off in functional mode, so only the functional data inputs of the scan flops are timed.
set_case_analysis 0 [get_ports scan_en]

# Reset synchronizers are in use outside test mode, so the reset ports reach only the synchronizers.
set_case_analysis 0 [get_ports test_mode]

# Crossings between the clocks
# The two clocks are asynchronous, and every crossing goes through a synchronizer or a FIFO word
# qualified by a synchronized Gray pointer. The delay is bounded to one pixel period so that a
# pointer's bits arrive together, and hold is not checked across the clocks.
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_pix]
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_ring]

# Reset ports
# Both resets are asynchronous and enter only two-stage synchronizers, so they get a bound instead
# of a budget, and no hold check.
set_max_delay 9.0 -ignore_clock_latency -from [get_ports {rst_pix_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_pix_n rst_ring_n}]

# Port drivers and loads
set stream_inputs [get_ports {s_axis_*}]
set stream_outputs [get_ports {m_axis_*}]
set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [concat $stream_outputs $ring_outputs [get_ports scan_out*]]
source /opt/signoff/sdc.tcl

# Pixel stream from the demosaic engine and to the formatter
set pixel [at_mean_arrival clk_pix]
set_input_delay {*}$pixel -max 4.2 $stream_inputs
set_input_delay {*}$pixel -min 0.0 $stream_inputs
set_output_delay {*}$pixel -max 5.0 $stream_outputs
set_output_delay {*}$pixel -min 0.0 $stream_outputs

# Control ring
set ring [at_mean_arrival clk_ring]
set_input_delay {*}$ring -max 8.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 8.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Scan ports, by the clock of their chain
# The lanes' chains and the top's first chain (0 to 24) shift on the pixel clock, and every later
# chain on the ring clock. The tester holds the ports quiet outside shift, so they get a short
# budget rather than the stream's.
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
set_input_delay {*}$pixel -max 2.0 [get_ports $pixel_scan_inputs]
set_input_delay {*}$pixel -min 0.0 [get_ports $pixel_scan_inputs]
set_output_delay {*}$pixel -max 2.0 [get_ports $pixel_scan_outputs]
set_output_delay {*}$pixel -min 0.0 [get_ports $pixel_scan_outputs]
set_input_delay {*}$ring -max 2.0 [get_ports $ring_scan_inputs]
set_input_delay {*}$ring -min 0.0 [get_ports $ring_scan_inputs]
set_output_delay {*}$ring -max 2.0 [get_ports $ring_scan_outputs]
set_output_delay {*}$ring -min 0.0 [get_ports $ring_scan_outputs]
