# Final stage

source flow/setup.tcl
source flow/extraction.tcl
load_stage route
load_timing 1

# Save the routed layout
# The database and DEF are written before extraction, which drops the router's patches.
save_stage final
write_verilog $build/final.v

# Extract as sign-off does, and time every corner of the session
puts "final: extracting parasitics"
time_corners $build/final [lef_layers $tech_lef]
write_sdc $build/final.sdc

# Reports
source flow/report_cells.tcl
report_clock_latency -digits 3
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach view_corner $corners {
  puts "final: worst paths of each group at the $view_corner corner"
  report_checks -path_delay max -corner $view_corner -group_path_count 1 -format end -digits 3
  report_checks -path_delay min -corner $view_corner -group_path_count 1 -format end -digits 3
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Clock offsets of the macros and port registers against the mean arrival, at the slow corner
# The sign-off configurations give these figures as the reasons of their offset groups.
source flow/early_clock.tcl
report_early_pins macros [macro_clock_pins $macro_clock_masters $macro_clock_pin]
report_early_pins inputs [port_register_clock_pins $quiet_inputs $input_logic_depth]
report_early_pins outputs [output_register_clock_pins $quiet_outputs]
