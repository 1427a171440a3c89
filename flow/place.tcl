# Placement stage

source flow/setup.tcl
source flow/stitch.tcl
source flow/early_clock.tcl
load_stage pdn
load_timing

# Repair cells
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global placement
global_placement -timing_driven -density $place_density -random_seed 1

# Stitch the scan chains by location, the flops that the tree clocks late first and early last
set early_pins [expr {$input_clock_advance != 0 ? [port_register_clock_pins $quiet_inputs $input_logic_depth] : {}}]
set late_pins [expr {$output_clock_delay != 0 ? [output_register_clock_pins $quiet_outputs] : {}}]
set scan_chain_ports [own_scan_chains $own_chain_clocks]
stitch_scan_chains $scan_chain_ports $scan_chain_limit $first_stage_pattern [clock_ranks $early_pins $late_pins]

# Buffer every port, so that no port meets logic directly
buffer_ports

# Keep the port buffers through every later repair
# Setup repair behind the clock tree once removed the buffers of two stream inputs, and a port
# without one fails sign-off's electrical check.
set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { lappend port_buffers [$inst getName] }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "place: [llength $port_buffers] port buffers kept"

# Put a diode beside every data input pin of a partition
# The level above sees a partition through an abstract without antenna areas, so its router cannot
# count the gates behind an input and may leave a long wire on it. The clock inputs are left bare.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set diode_master [[ord::get_db] findMaster $antenna_cell]
set power_net [$block findNet VDD]
set ground_net [$block findNet VSS]
set diodes 0
foreach bterm [expr {$port_diodes ? [$block getBTerms] : {}}] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  if {[$bterm getName] in $clock_ports} continue
  set name port_diode_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set diode [odb::dbInst_create $block $diode_master $name]
  [$diode findITerm A] connect [$bterm getNet]
  [$diode findITerm VDD] connect $power_net
  [$diode findITerm VSS] connect $ground_net
  set box [$bterm getBBox]
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "place: $diodes port diodes"

# Repair slew, capacitance and fanout, scan enable included
estimate_parasitics -placement
repair_design -slew_margin $design_margin -cap_margin $design_margin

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
