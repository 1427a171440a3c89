# Top floorplan

set site_width 0.48
set row_height 3.78
set db [ord::get_db]
set block [ord::get_db_block]
set lanes [instances_of $lane_master]
if {[llength $lanes] != [llength $lane_places]} {
  error "top floorplan: expected [llength $lane_places] instances of $lane_master, found [llength $lanes]"
}
set lane_w [ord::dbu_to_microns [[$db findMaster $lane_master] getWidth]]
set lane_h [ord::dbu_to_microns [[$db findMaster $lane_master] getHeight]]

# Outline
# The width follows from the lane columns and the strips, and the height from the 5:4 aspect.
set keep_out_x [expr {$west_strip + 2 * $lane_w + $channel}]
set die_w [expr {$keep_out_x + $east_strip}]
set die_h [expr {round($die_w * $aspect / 0.01) * 0.01}]
set south_strip [expr {floor(($die_h - 2 * $lane_h - $channel) / 2 / 0.42) * 0.42}]
if {$south_strip < 0} {
  error [format "top floorplan: lanes of %.2f um do not fit a die of %.2f um" $lane_h $die_h]
}
puts [format "top floorplan: die %.2f x %.2f um, %.3f mm2, keep-out west edge at %.2f um" \
  $die_w $die_h [expr {$die_w * $die_h / 1e6}] $keep_out_x]
initialize_floorplan -die_area [list 0 0 $die_w $die_h] -core_area [list 0 0 $die_w $die_h] -site CoreSite
source flow/tracks.tcl

# Place the lanes
# North lanes are R0 and south lanes mirrored, so the lane pins face west and east in every row.
foreach inst $lanes place $lane_places {
  lassign $place column row
  set x [expr {$west_strip + $column * ($lane_w + $channel)}]
  set y [expr {$south_strip + $row * ($lane_h + $channel)}]
  set orientation [expr {$row == 1 ? "R0" : "MX"}]
  place_inst -name [$inst getName] -location [list $x $y] -orientation $orientation -status FIRM
  puts [format "top floorplan: %s at %.2f %.2f %s" [$inst getName] $x $y $orientation]
}

# Region for the top's own logic at the north end of the east strip
set cell_area [scan_cell_area]
set region_x0 [expr {ceil(($keep_out_x + $region_margin) / $site_width) * $site_width}]
set region_x1 [expr {floor(($die_w - $region_margin) / $site_width) * $site_width}]
set region_y1 [expr {floor(($die_h - $region_margin) / $row_height) * $row_height}]
set region_h [snap_up [expr {$cell_area / $target_utilization / ($region_x1 - $region_x0)}] $row_height]
set region_y0 [expr {$region_y1 - $region_h}]
if {$region_y0 < $keep_out + $region_margin} {
  error [format "top floorplan: the region of %.2f um reaches the keep-out" $region_h]
}
puts [format "top floorplan: cells %.0f um2 with scan flops, region %.2f x %.2f um" \
  $cell_area [expr {$region_x1 - $region_x0}] $region_h]

# Rows only in the region
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set sites [expr {round(($region_x1 - $region_x0) / $site_width)}]
set rows [expr {round($region_h / $row_height)}]
for {set index 0} {$index < $rows} {incr index} {
  set orientation [expr {$index % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block ROW_$index $site [ord::microns_to_dbu $region_x0] \
    [ord::microns_to_dbu [expr {$region_y0 + $index * $row_height}]] $orientation HORIZONTAL \
    $sites [$site getWidth]
}

# Block placement outside the region
create_blockage -region [list 0 0 $region_x0 $die_h]
create_blockage -region [list $region_x0 0 $die_w $region_y0]
create_blockage -region [list $region_x0 $region_y1 $die_w $die_h]
create_blockage -region [list $region_x1 $region_y0 $die_w $region_y1]

# Keep-out for the chip's PLL: no placement and no metal on any layer
create_blockage -region [list $keep_out_x 0 $die_w $keep_out]
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer [ord::microns_to_dbu $keep_out_x] 0 \
    [ord::microns_to_dbu $die_w] [ord::microns_to_dbu $keep_out]
}

# Pins along one edge, centred on a span
proc place_edge_pins {patterns edge layer low high pitch} {
  global die_w die_h
  set ports {}
  foreach pattern $patterns {
    set names [lmap port [get_ports $pattern] { get_full_name $port }]
    lappend ports {*}[lsort -dictionary $names]
  }
  set step [expr {min($pitch, floor(($high - $low) / ([llength $ports] + 1) / 0.48) * 0.48)}]
  set at [expr {($low + $high) / 2 - $step * ([llength $ports] - 1) / 2}]
  foreach port $ports {
    switch $edge {
      west { set location [list 0 [expr {round($at / 0.42) * 0.42}]] }
      east { set location [list $die_w [expr {round($at / 0.42) * 0.42}]] }
      north { set location [list [expr {round($at / 0.48) * 0.48}] $die_h] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set at [expr {$at + $step}]
  }
  puts [format "top floorplan: %d pins on the %s edge at %.2f um pitch" [llength $ports] $edge $step]
}

# West: stream input, clocks and resets along the whole edge
place_edge_pins $west_pins west $pin_layer_horizontal $south_strip [expr {$die_h - $south_strip}] 10.08

# East: stream output above the keep-out
place_edge_pins $east_pins east $pin_layer_horizontal [expr {$keep_out + 20}] $die_h 10.08

# North: ring above the east strip, scan above the vertical channel
place_edge_pins $north_ring_pins north $pin_layer_vertical $keep_out_x $die_w 4.8
set channel_x [expr {$west_strip + $lane_w + $channel / 2}]
place_edge_pins $north_scan_pins north $pin_layer_vertical [expr {$channel_x - 300}] [expr {$channel_x + 300}] 4.8
