# Design setup

set level $::env(LEVEL)
set build $::env(LEVEL_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/$level/settings.tcl

set_thread_count $::env(THREADS)

# Technology, cells and macros
# The platform's technology LEF is the one that sign-off reads, so the DEF's via rules match it.
# A macro's LEF comes from the platform where it has one, else from the kit, as sign-off takes it.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
  if {[file exists $platform/lef/$macro.lef]} {
    read_lef $platform/lef/$macro.lef
  } else {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
}
foreach view $block_lefs {
  read_lef $view
}

# Timing views of one corner, the slow one unless a stage asks for another
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach macro $macro_masters {
  read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corners $corner].lib
}
foreach view $block_libs {
  read_liberty [string map [list _slow.lib _$corner.lib] $view]
}

# Load the design of an earlier stage
proc load_stage {name} {
  global build
  read_db $build/$name.odb
}

# Read constraints and wire values
proc load_timing {} {
  global sdc platform
  read_sdc $sdc
  source $platform/setRC.tcl
}

# Save a stage
proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}

# Scan twins of the kit's flip-flops
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Find instances by master name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

# Instances sort by their own name, the last part of the path (u_lane0 before g_lane2.u_lane2)
proc compare_names {a b} {
  set name_a [lindex [split [$a getName] .] end]
  set name_b [lindex [split [$b getName] .] end]
  set order [string compare $name_a $name_b]
  expr {$order != 0 ? $order : [string compare [$a getName] [$b getName]]}
}

# Standard-cell area with every flop taken as its scan twin
proc scan_cell_area {} {
  global scan_twins
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[dict exists $scan_twins [$master getName]]} {
      set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Snap a length to a pitch, rounding up
proc snap_up {value pitch} {
  expr {ceil($value / $pitch - 1e-9) * $pitch}
}
