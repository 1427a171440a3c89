# Flat timing of the top with its routed lanes

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set lane_dir $::env(LANE_DIR)
set top_dir $::env(TOP_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sdc constraints/top_$mode.sdc
set session "flat-timing $mode $corner"
source flow/extraction.tcl

proc fail {message} {
  global session
  puts "$session: FAIL $message"
  exit 1
}

# Check the inputs
# Each level's SPEF of this corner holds sign-off's cut resistance and capacitance spread.
set lane_netlist $lane_dir/final.v
set lane_spef [corner_spef $lane_dir/final $corner]
set top_netlist $top_dir/final.v
set top_spef [corner_spef $top_dir/final $corner]
foreach file [list $lane_netlist $lane_spef $top_netlist $top_spef $sdc] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
foreach file [list $lane_spef $top_spef] netlist [list $lane_netlist $top_netlist] {
  if {[file mtime $file] < [file mtime $netlist]} {
    fail "$file is older than $netlist"
  }
}

# Read technology, cells and memories
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![dict exists $cell_corners $corner]} {
  fail "no corner '$corner'"
}
foreach file [list $lane_spef $top_spef] {
  set unit [spef_capacitance_unit $file]
  if {$unit eq "" || $unit != [dict get $capacitance_spread $corner]} {
    fail "$file has a capacitance unit of '$unit' pF, not the $corner corner's [dict get $capacitance_spread $corner]"
  }
}
puts "$session: parasitics from $lane_spef and $top_spef, capacitance unit [dict get $capacitance_spread $corner] pF"
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  if {[file exists $platform/lef/$macro.lef]} {
    read_lef $platform/lef/$macro.lef
  } else {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corners $corner].lib
}

# Link the top with the lane's netlist in place of its abstract
puts "$session: reading $top_netlist and $lane_netlist"
read_verilog $lane_netlist
read_verilog $top_netlist
link_design -hier lut_top

# Find the lane instances
# Linking keeps the hierarchy and gives each lane a module of its own (lut_lane_u_lane0 and so on).
set lanes {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical] && [string match lut_lane* [get_property $cell ref_name]]} {
    lappend lanes [get_full_name $cell]
  }
}
if {![llength $lanes]} {
  fail "no lut_lane instance in $top_netlist"
}
puts "$session: lanes [join $lanes {, }]"

# Read the parasitics of each level
read_spef $top_spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}

# Fail on loaded nets that the parasitics miss
# A driver without a load (unused memory outputs, a dead inverter left by repair) has no wire.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "no parasitic annotation report"
}
set missing 0
set unloaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unloaded
    continue
  }
  puts "$session: no parasitics on $name"
  incr missing
}
puts "$session: $unloaded drivers without a load have no parasitics"
if {$missing > 0} {
  fail "$missing loaded nets have no parasitics"
}

# Read the top's constraints behind the clock tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Worst and total slack of the ends between registers and memories
# Port budgets count from the mean clock arrival, and flat that mean takes in the lanes' registers,
# which sign-off leaves out with the lanes as macros. Paths from and to ports are reported but not
# judged here, because sign-off times them at the top.
proc is_port {pin} {
  expr {[string first / [get_full_name $pin]] < 0}
}

proc internal_slack {min_max} {
  set total 0.0
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    if {![is_port [$path_end startpoint]] && ![is_port [$path_end endpoint]]} {
      set total [expr {$total + [$path_end slack]}]
    }
  }
  set worst ""
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    if {![is_port [$path_end startpoint]] && ![is_port [$path_end endpoint]]} {
      set worst [$path_end slack]
      set ends [list [$path_end startpoint] [$path_end endpoint]]
      break
    }
  }
  if {$worst eq ""} {
    fail "no $min_max path between registers"
  }
  list [expr {$worst * 1e9}] [expr {$total * 1e9}] {*}$ends
}

# Report the whole top
set all_setup [sta::worst_slack -max]
set all_hold [sta::worst_slack -min]
lassign [internal_slack max] setup_wns setup_tns setup_start setup_end
lassign [internal_slack min] hold_wns hold_tns hold_start hold_end
puts [format "%s: setup WNS %.3f ns, TNS %.3f ns (with ports %.3f ns)" $session $setup_wns $setup_tns $all_setup]
puts [format "%s: hold WNS %.3f ns, TNS %.3f ns (with ports %.3f ns)" $session $hold_wns $hold_tns $all_hold]
puts "$session: worst setup path between registers"
report_checks -from $setup_start -to $setup_end -path_delay max -digits 3
puts "$session: worst hold path between registers"
report_checks -from $hold_start -to $hold_end -path_delay min -digits 3
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# Report the paths across each lane's boundary
foreach lane $lanes {
  set boundary [get_pins $lane/*]
  puts "$session: worst setup paths across $lane"
  report_checks -through $boundary -path_delay max -group_path_count 3 -format end
  puts "$session: worst hold paths across $lane"
  report_checks -through $boundary -path_delay min -group_path_count 3 -format end
}
set boundary [get_pins -of_objects [get_cells $lanes]]
puts "$session: worst setup path across a lane boundary"
report_checks -through $boundary -path_delay max -digits 3
puts "$session: worst hold path across a lane boundary"
report_checks -through $boundary -path_delay min -digits 3

# Judge setup at the slow corner and hold at both
set failures {}
if {$corner eq "slow" && $setup_wns < 0} {
  lappend failures "setup"
}
if {$hold_wns < 0} {
  lappend failures "hold"
}
if {[llength $failures]} {
  fail "[join $failures { and }] not met"
}
puts "$session: PASS"
