# Lane, functional mode

# Pixel clock
create_clock -name clk_pix -period 9.259 [get_ports clk_pix]
set_clock_uncertainty -setup 0.3 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan held off in functional mode, so only the functional data inputs of the scan flops are timed.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set pixel_inputs [get_ports {px_in_* cfg_valid cfg_start cfg_data* lane_id* rst_pix_n}]
set pixel_outputs [get_ports {px_out_* cfg_busy}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [concat $pixel_outputs [get_ports {scan_out*}]]

# Pixel interface to the top
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_pix]
set_input_delay {*}$outside -max 5.5 $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs
set_output_delay {*}$outside -max 5.5 $pixel_outputs
set_output_delay {*}$outside -min 0.0 $pixel_outputs

# Scan ports, timed as pixel-clock data
set_input_delay {*}$outside -max 5.5 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
