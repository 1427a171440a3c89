# Clock tree stage

source flow/setup.tcl
source flow/early_clock.tcl
load_stage place
load_timing
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock macros and port registers apart from the other registers
# The lane's memories lead so that the 1024x64 read meets setup into its data registers and the
# memories' inputs meet hold. The port registers are clocked apart so that ports with no minimum
# delay meet hold. All of it comes from the tree, not from delay cells.
set macro_pins [macro_clock_pins $macro_clock_masters $macro_clock_pin]
set input_pins [port_register_clock_pins $quiet_inputs $input_logic_depth]
set output_pins [output_register_clock_pins $quiet_outputs]
set_clock_offset $macro_pins [expr {-$macro_clock_advance}]
set_clock_offset $input_pins [expr {-$input_clock_advance}]
set_clock_offset $output_pins $output_clock_delay

# Build the tree
# The kit's fanout limit of 8 holds on clock nets too, so a leaf buffer drives 8 sinks at most.
puts "cts: building the trees of [lmap clock [all_clocks] { get_name $clock }]"
build_clock_tree $clock_buffers $clock_skew_limit

# Buffer the long wires from the clock ports to the trees
if {$clock_wire_repair} {
  repair_clock_nets
}

# Time the ports against the built tree
estimate_parasitics -placement
read_constraints 1
report_early_pins macros $macro_pins
report_early_pins inputs $input_pins
report_early_pins outputs $output_pins

# Repair setup, then hold
puts "cts: repairing timing"
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
join_fences
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_early_pins macros $macro_pins
report_early_pins inputs $input_pins
report_early_pins outputs $output_pins
source flow/report_cells.tcl
report_clock_latency -digits 3
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage cts
