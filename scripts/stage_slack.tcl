# Routed slack on either side of each register group

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lane_dir $::env(LANE_DIR)
set report $::env(REPORT)
set session "stage-slack"

proc fail {message} {
  global session
  puts "$session: FAIL $message"
  exit 1
}

# Check the inputs
set sdc constraints/lane_func.sdc
set spef $lane_dir/final_slow.spef
foreach file [list $lane_dir/final.odb $spef $sdc] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# Read the routed lane at the slow corner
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
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $lane_dir/final.odb
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "$session: timing read, worst slack [format %.3f [sta::worst_slack -max]] ns"

# Take the worst slack into each register and out of it
# A flip-flop at the end of a scan chain also drives a scan_out port, whose budget hides the slack
# of its functional fanout, so paths out of a register are taken to register and memory pins only.
set ends [all_registers -data_pins]
set groups {}
set registers 0
foreach inst [get_cells -hierarchical *] {
  if {![string match sg13g2_sdf* [get_property $inst ref_name]]} continue
  set name [get_full_name $inst]
  set into [get_property [get_pins $name/D] slack_max]
  set out_paths [find_timing_paths -from $inst -to $ends -path_delay max]
  set out [expr {[llength $out_paths] ? [get_property [lindex $out_paths 0] slack] : "INF"}]
  if {$into eq "" || $out eq ""} {
    fail "no slack for $name"
  }
  regsub -all {\[[0-9]+\]} $name {} group
  regsub {\$_DFF.*$} $group {} group
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] bits worst_into worst_out
  } else {
    lassign {0 INF INF} bits worst_into worst_out
  }
  if {$worst_into eq "INF" || ($into ne "INF" && $into < $worst_into)} {set worst_into $into}
  if {$worst_out eq "INF" || ($out ne "INF" && $out < $worst_out)} {set worst_out $out}
  dict set groups $group [list [incr bits] $worst_into $worst_out]
  incr registers
}
if {$registers == 0} {
  fail "no scan flip-flop in $lane_dir/final.odb"
}

# Write one line per group
set file [open $report w]
puts $file "group bits slack_into slack_out"
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] bits worst_into worst_out
  puts $file "$group $bits $worst_into $worst_out"
}
close $file
puts "$session: $registers flip-flops in [dict size $groups] groups, written to $report"
