# Power grid stage

source flow/setup.tcl
load_stage scan

# Level grid
source flow/$level/grid.tcl

# Check and save
check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
