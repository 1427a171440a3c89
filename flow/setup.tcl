# Design setup

set level $::env(LEVEL)
set build $::env(LEVEL_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Technology, cell views and wire values of the installed kit
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set cell_lib_dir $kit/sg13g2_stdcell/lib
set layer_rc $platform/setRC.tcl
set rc_rules $platform/IHP_rcx_patterns.rules

source flow/$level/settings.tcl

# Settings of a variant of the flow, such as the ECO on the derived kit
if {[info exists ::env(FLOW_VARIANT)]} {
  source $::env(FLOW_VARIANT)
}

set_thread_count $::env(THREADS)

# Build the clock trees
# The tool layer may replace this with a tree that also builds the pins clocked apart.
proc build_clock_tree {buffers skew_limit} {
  set cluster_args {}
  if {[info exists ::clock_cluster_diameter]} {
    set cluster_args [list -sink_clustering_max_diameter $::clock_cluster_diameter]
  }
  clock_tree_synthesis -sink_clustering_size 8 -max_skew $skew_limit -buf_list $buffers {*}$cluster_args
}
# Repair hold
# The tool layer may replace this with a repair that pads only the ends that miss the margin.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
}
# Repair timing on extracted wires
# The tool layer may replace this with a repair that routes its changes again.
proc repair_after_route {setup_margin hold_margin design_margin rules} {
  puts "route: no repair on extracted wires"
}

if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

# Technology, cells and macros
# The platform's technology LEF is the one that sign-off reads, so the DEF's via rules match it.
# A macro's LEF comes from the platform where it has one, else from the kit, as sign-off takes it.
read_lef $tech_lef
read_lef $cell_lef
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

# Timing views
# A stage reads the slow corner alone unless it names others in STAGE_CORNERS, so that repair after
# the clock tree sees hold at the fast corner too. A view of the level is written from one corner
# (VIEW_CORNER), each in a session of its own.
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER)]
} elseif {[info exists ::env(STAGE_CORNERS)]} {
  set corners $::env(STAGE_CORNERS)
} else {
  set corners slow
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach view_corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  read_liberty {*}$scope $cell_lib_dir/sg13g2_stdcell_[dict get $cell_corners $view_corner].lib
  foreach macro $macro_masters {
    read_liberty {*}$scope $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corners $view_corner].lib
  }
  foreach view $block_libs {
    read_liberty {*}$scope [string map [list _slow.lib _$view_corner.lib] $view]
  }
}

# Cells that the late kit bans, and the names that hold repair gives its buffers
set late_kit_banned {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1}
set hold_cell_pattern hold*

# Order of the scan flops along a chain, by where the tree clocks them
set scan_clock_order {late normal early}

# Clock edges at the register pins, at the typical corner
set clock_slew_limit 0.150

# Load the design of an earlier stage
proc load_stage {name} {
  global build
  read_db $build/$name.odb
}

# Read constraints and wire values
proc load_timing {{tree 0}} {
  global layer_rc
  read_constraints $tree
  source $layer_rc
}

# Read the SDC
# Behind the clock tree the port budgets count from the register nearest the mean clock arrival,
# which the SDC picks while it is read. A pick made before the wires are estimated can land on a
# register at the end of a long branch, which then runs late by up to 0.4 ns on global routes, so
# every stage reads the SDC again after each new estimate or extraction, as sign-off reads it.
proc read_constraints {tree} {
  global sdc
  set ::clock_tree_built $tree
  read_sdc $sdc
  if {$tree} {
    set_propagated_clock [all_clocks]
  }
}

# Extract the routed wires and time with them
# The timer is handed the extraction through a SPEF file, which every router reads the same way.
proc extract_wires {spef} {
  global rc_rules
  set_extraction_rules_file $rc_rules
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
  read_spef $spef
  read_constraints 1
}

# Cells that no step may add
# The late kit bans single-drive buffers and every delay cell, and the rest are fill, probes or
# gates without a test enable.
set dont_use_cells {sg13g2_buf_1 sg13g2_dlygate4sd* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*}
if {[info exists level_dont_use]} {
  lappend dont_use_cells {*}$level_dont_use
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

# Keep new cells in the fence where they were placed
# Buffers that repair and the clock tree add belong to no group, and the legalizer would push them
# out of every fence into the nearest free rows, which are the channel's. A cell just outside a
# fence joins it too, such as a port buffer placed on its pin at the die's edge. Locked cells stay
# as they are.
proc join_fences {{reach 20.0}} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {[$inst getPlacementStatus] eq "LOCKED"} continue
    lassign [$inst getLocation] x y
    set nearest ""
    set best $reach
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
        if {max($dx, $dy) <= $best} {
          set best [expr {max($dx, $dy)}]
          set nearest $region
        }
      }
    }
    if {$nearest ne ""} {
      [lindex [$nearest getGroups] 0] addInst $inst
      incr joined
    }
  }
  if {$joined} {
    puts "fences: $joined new cells kept in their fences"
  }
}

# Snap a length to a pitch, rounding up
proc snap_up {value pitch} {
  expr {ceil($value / $pitch - 1e-9) * $pitch}
}

# Reason that signoff/pending gives for an own check's key, or an empty string
# A miss listed there stays open without failing the check, as sign-off treats its own rows.
proc pending_reason {key} {
  if {![file exists signoff/pending]} { return "" }
  set file [open signoff/pending]
  set text [read $file]
  close $file
  foreach line [split $text "\n"] {
    if {[lindex [split [string trim $line]] 0] eq $key} {
      return [string trim [string range [string trim $line] [string length $key] end]]
    }
  }
  return ""
}

# Fill the sites between the rows and the blocks' west edges
# The top's rows stop short of each block's west edge by a halo of whole sites. The kit's cells draw
# p-select 0.07 to 0.30 um past their edges, so across a bare site of 0.48 um the top's cells and
# the block's edge cells can stand 0.17 to 0.34 um apart in p-select, under the kit's 0.31 um
# (rule pSD.b). One-site fill cells in the halo abut the rows on both sides as the kit's cells are
# drawn to abut, so p-select, n-wells and rails join. The halo's sites get rows of their own after
# routing, under a soft placement blockage that the utilization check takes out of the placeable
# rows. The fill cells are locked, so that no later step moves them or takes them into a fence, and
# they are placed again where an ECO removed them, before its legalizer runs. Returns the number of
# fill cells placed.
proc fill_block_edges {masters halo filler} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set fill [$db findMaster $filler]
  if {$fill eq "NULL"} {
    error "block edges: no master $filler"
  }
  set site_width [$fill getWidth]
  set halo [ord::microns_to_dbu $halo]
  if {$halo <= 0 || $halo % $site_width} {
    error "block edges: a halo of [ord::dbu_to_microns $halo] um is no whole number of $filler"
  }
  set blocks {}
  foreach master $masters {
    lappend blocks {*}[instances_of $master]
  }
  set edges {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $blocks {
      set outline [$inst getBBox]
      if {[$box xMax] + $halo == [$outline xMin] && [$box yMin] >= [$outline yMin] &&
          [$box yMax] <= [$outline yMax]} {
        lappend edges [list $row $inst]
      }
    }
  }
  if {![llength $edges]} {
    error "block edges: no row ends [ord::dbu_to_microns $halo] um short of a block's west edge"
  }
  set existing {}
  foreach row [$block getRows] {
    dict set existing [$row getName] 1
  }
  set taken {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    dict set taken "[$other_box xMin] [$other_box yMin]" 1
  }
  set placed 0
  set rows 0
  foreach edge $edges {
    lassign $edge row inst
    set box [$row getBBox]
    set name "[$row getName]_edge"
    set x0 [$box xMax]
    set y0 [$box yMin]
    if {![dict exists $existing $name]} {
      odb::dbRow_create $block $name [$row getSite] $x0 $y0 [$row getOrient] HORIZONTAL \
        [expr {$halo / $site_width}] $site_width
      set blockage [odb::dbBlockage_create $block $x0 $y0 [expr {$x0 + $halo}] [$box yMax]]
      $blockage setSoft
      incr rows
    }
    for {set index 0} {$index < $halo / $site_width} {incr index} {
      set x [expr {$x0 + $index * $site_width}]
      if {[dict exists $taken "$x $y0"]} continue
      set cell_name "edge_fill_[$row getName]_$index"
      set cell [odb::dbInst_create $block $fill $cell_name]
      $cell setOrient [$row getOrient]
      $cell setLocation $x $y0
      $cell setPlacementStatus LOCKED
      incr placed
    }
  }
  puts "block edges: $rows rows of the halo made, $placed fill cells placed beside [llength $blocks] blocks"
  return $placed
}
