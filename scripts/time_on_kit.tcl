# Frozen layout timed on a kit

source flow/setup.tcl
source flow/eco_timing.tcl
read_db $frozen/final.odb

# Time it the ECO's way
set lef_values [lef_layers $tech_lef]
take_lef_capacitance $lef_values
load_timing 1
time_corners $build/[file tail $eco_kit] $lef_values
report_state "$frozen/final.odb on the kit in $eco_kit"
