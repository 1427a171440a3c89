# Floorplan stage

source flow/setup.tcl

# Read the netlist
read_verilog $build/synth.v
link_design $design_top
load_timing

# Level geometry
source flow/$level/floorplan.tcl

# Report and save
report_design_area
save_stage floorplan
