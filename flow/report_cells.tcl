# Cell counts of a layout

set block [ord::get_db_block]
set counts {}
set areas {}
set cell_area 0.0
set buffer_count 0
set flop_count 0
set logic_count 0
set hold_area 0.0
set hold_count 0
set banned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^sg13g2_(fill|decap)} $name]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^sg13g2_dlygate} $name] || [string match $hold_cell_pattern [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
  if {$name in $late_kit_banned} {
    dict incr banned $name
  }
  if {[regexp {^sg13g2_(buf|inv)_} $name]} {
    incr buffer_count
  } elseif {[regexp {^sg13g2_s?df} $name]} {
    incr flop_count
  } elseif {![regexp {^sg13g2_(tie|antenna)} $name]} {
    incr logic_count
  }
}

# Placeable area: rows less placement blockages
set site_area 0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set site_area [expr {$site_area + [$row getSiteCount] * [ord::dbu_to_microns [$site getWidth]] * [ord::dbu_to_microns [$site getHeight]]}]
}

set banned_total [tcl::mathop::+ 0 {*}[dict values $banned]]
puts [format "cells: logic %d, buffers and inverters %d, flops %d, standard-cell area %.0f um2" \
  $logic_count $buffer_count $flop_count $cell_area]
puts [format "cells: utilization %.1f%% of %.0f um2 of rows" [expr {100.0 * $cell_area / $site_area}] $site_area]
puts [format "cells: hold cells %d, %.0f um2, %.2f%% of standard-cell area" $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
puts "cells: banned cells $banned_total $banned"
