# Placement stage

source flow/setup.tcl
source flow/stitch.tcl
load_stage pdn
load_timing

# Repair cells
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global placement
global_placement -timing_driven -density $place_density -random_seed 1

# Stitch the scan chains by location
set scan_chain_ports [own_scan_chains $own_chain_clocks]
stitch_scan_chains $scan_chain_ports $scan_chain_limit $first_stage_pattern

# Buffer every port, so that no port meets logic directly
buffer_ports

# Repair slew, capacitance and fanout, scan enable included
estimate_parasitics -placement
repair_design

# Legalize
join_fences
detailed_placement
improve_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
source flow/report_cells.tcl
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage place
