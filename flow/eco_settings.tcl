# ECO settings

# Derived kit
set eco_kit [expr {[info exists ::env(ECO_KIT)] ? $::env(ECO_KIT) : "build/kit_eco"}]
set tech_lef $eco_kit/sg13g2_tech.lef
set cell_lef $eco_kit/sg13g2_stdcell.lef
set cell_lib_dir $eco_kit
set layer_rc $eco_kit/setRC.tcl
set rc_rules $eco_kit/IHP_rcx_patterns.rules

# Frozen database of the level
set frozen [expr {[info exists ::env(FROZEN_DIR)] ? $::env(FROZEN_DIR) : "build/$level"}]

# Repair margins
# The ECO times each corner with sign-off's spread, so its repair needs no margin for the spread.
set eco_design_margin 5
set eco_setup_margin 0.05
set eco_hold_margin 0.03

# The top reads the ECO lane's views
if {$level eq "top"} {
  set lane_eco [expr {[info exists ::env(LANE_ECO_DIR)] ? $::env(LANE_ECO_DIR) : "build/lane_eco"}]
  set block_lefs [list $lane_eco/lut_lane.lef]
  set block_gds [list $lane_eco/final.gds]
  set block_libs [list $lane_eco/lut_lane_slow.lib]
}
