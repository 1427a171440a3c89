# Cell, utilization and scan enable check

set level $::env(LEVEL)
set build $::env(LEVEL_DIR)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
source flow/setup.tcl

# Settings of a planted fault
if {[info exists ::env(CHECK_OVERRIDES)]} {
  source $::env(CHECK_OVERRIDES)
}
load_stage $stage
puts "cells: $level, $build/$stage.odb"

set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "cells: ok   $text"
  } else {
    puts "cells: FAIL $text"
    incr failures
  }
}
proc um {value} { ord::dbu_to_microns $value }

# Count the standard cells
set block [ord::get_db_block]
set instances 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set delay_count 0
set banned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^sg13g2_(fill|decap)} $name]} continue
  incr instances
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match $hold_cell_pattern [$inst getName]] || [string match sg13g2_dlygate* $name]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match sg13g2_dlygate* $name]} { incr delay_count }
  if {$name in $late_kit_banned} { dict incr banned $name }
}
if {$instances == 0} {
  verdict 0 "no standard cells in $build/$stage.odb"
  error "cells: nothing to check"
}
puts [format "cells: %d standard cells, %.0f um2" $instances $cell_area]

# Hold cells and the late kit's bans
set share [expr {100.0 * $hold_area / $cell_area}]
verdict [expr {$share <= 2.0}] [format "hold cells %d, %.0f um2, %.2f%% of standard-cell area (limit 2%%)" $hold_count $hold_area $share]
set share [expr {100.0 * $delay_count / $instances}]
verdict [expr {$share <= 0.5}] [format "delay cells %d, %.2f%% of instances (limit 0.5%%)" $delay_count $share]
set single [expr {[dict exists $banned sg13g2_buf_1] ? [dict get $banned sg13g2_buf_1] : 0}]
verdict [expr {$single == 0}] "sg13g2_buf_1 used $single times"
set banned_total [tcl::mathop::+ 0 {*}[dict values $banned]]
puts [format "cells: late kit's banned cells %d (%s), replacement by four buffers each changes %.2f%% of instances" \
  $banned_total [expr {$banned_total ? $banned : "none"}] [expr {100.0 * 4 * $banned_total / $instances}]]

# A level on the derived kit holds none of the banned cells
if {[info exists eco_kit]} {
  verdict [expr {$banned_total == 0}] "late kit's banned cells $banned_total on the derived kit (limit 0)"
}

# Utilization
# The specification counts the core less macros and their halos. The rows show what placement and
# routing live with, which also leaves out the slivers that no row fits.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set halo_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set width [um [$box getDX]]
  set height [um [$box getDY]]
  set macro_area [expr {$macro_area + $width * $height}]
  set x0 [expr {max([um [$box xMin]] - $macro_halo_x, [um [$core xMin]])}]
  set x1 [expr {min([um [$box xMax]] + $macro_halo_x, [um [$core xMax]])}]
  set y0 [expr {max([um [$box yMin]] - $macro_halo_y, [um [$core yMin]])}]
  set y1 [expr {min([um [$box yMax]] + $macro_halo_y, [um [$core yMax]])}]
  set halo_area [expr {$halo_area + ($x1 - $x0) * ($y1 - $y0) - $width * $height}]
}
set row_area 0.0
set blocked_rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  foreach blockage [$block getBlockages] {
    set other [$blockage getBBox]
    set dx [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
    set dy [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
    if {$dx > 0 && $dy > 0} {
      set blocked_rows [expr {$blocked_rows + [um $dx] * [um $dy]}]
    }
  }
}
set placeable [expr {$row_area - $blocked_rows}]
set free_area [expr {$core_area - $macro_area - $halo_area}]
if {$level eq "top"} {
  set free_area $placeable
}
set utilization [expr {$cell_area / $free_area}]
set text [format "utilization %.1f%% of %.0f um2 (limit %.0f%%)" [expr {100 * $utilization}] $free_area \
  [expr {100 * $utilization_limit}]]
if {$utilization > $utilization_limit && [pending_reason $utilization_key] ne ""} {
  puts "cells: open $text, listed in signoff/pending as $utilization_key"
} else {
  set floor [expr {[info exists utilization_floor] ? $utilization_floor : 0.0}]
  if {$floor > 0} {
    set text [format "utilization %.1f%% of %.0f um2 (from %.0f%% to %.0f%%)" [expr {100 * $utilization}] $free_area \
      [expr {100 * $floor}] [expr {100 * $utilization_limit}]]
  }
  verdict [expr {$utilization <= $utilization_limit && $utilization >= $floor}] $text
}
puts [format "cells: density %.1f%% of %.0f um2 of placeable rows, blocked or without rows %.0f um2" \
  [expr {100 * $cell_area / $placeable}] $placeable [expr {$core_area - $macro_area - $placeable}]]

# Scan enable tree
# Every scan flop and clock gate is reached from scan_en through buffers and inverters alone, and no
# net of the tree drives more than the kit's fanout limit.
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  verdict 0 "no scan_en port"
} else {
  set reached 0
  set widest 0
  set nets [list [$scan_enable getNet]]
  set visited {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } elseif {[[$iterm getMTerm] getName] in {SCE TE}} {
        incr reached
      } elseif {[[$inst getMaster] isBlock]} {
        incr reached
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set expected 0
  foreach inst [$block getInsts] {
    foreach pin {SCE TE} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { incr expected }
    }
  }
  verdict [expr {$reached >= $expected && $expected > 0}] "scan_en reaches $reached of $expected scan and test enable pins"
  verdict [expr {$widest <= 8}] "scan_en tree: [dict size $visited] nets, widest drives $widest loads (limit 8)"
}

# Verdict
if {$failures} {
  error "cells: $failures failures"
}
puts "cells: passed"
