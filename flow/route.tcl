# Routing stage

source flow/setup.tcl
load_stage cts
load_timing 1
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
# Capacity is held back on the crowded lower layers, which shortens detailed routing.
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
puts "route: global route"
global_route -congestion_report_file $build/congestion.rpt
estimate_parasitics -global_routing
read_constraints 1
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair on global routes
puts "route: repairing timing on global routes"
global_route -start_incremental
repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
join_fences
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repaired.rpt
estimate_parasitics -global_routing
read_constraints 1

# Antennas on global routes
repair_antennas $antenna_cell -ratio_margin 10
check_placement -verbose

# Detailed route
puts "route: detailed route"
detailed_route -output_drc $build/route_drc.rpt -verbose 1

# Repair on extracted wires
# A last detailed route cleans what the repair's own rerouting left, antennas included.
puts "route: repairing timing on extracted wires"
set_extraction_rules_file $rc_rules
extract_parasitics -ext_model_file $rc_rules
read_constraints 1
repair_after_route $setup_margin $hold_margin $design_margin $rc_rules
detailed_route -output_drc $build/route_drc.rpt -verbose 1
check_antennas -report_file $build/antenna.rpt

# Fill cells only
# Decap cells break rule M1.b of the kit's deck, so the rows are filled with plain fill cells.
filler_placement $fill_cells
# The sites between the top's rows and the lanes' west edges take one-site fill cells
if {[info exists lane_edge_halo]} {
  fill_block_edges [list $lane_master] $lane_edge_halo sg13g2_fill_1
  global_connect
}
check_placement -verbose

# Reports
source flow/report_cells.tcl
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage route
