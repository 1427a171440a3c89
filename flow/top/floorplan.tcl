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

# Put every lane corner on an even row of the top
# The lanes' rows then continue the top's rows with the same orientation, so cells on either side
# of a lane's west or east edge share their rails and wells. The north lanes move up to the next
# even row, which widens the horizontal channel a little.
set row_pair [expr {2 * $row_height}]
if {abs($lane_h / $row_pair - round($lane_h / $row_pair)) > 1e-6} {
  error [format "top floorplan: the lane's height of %.2f um is no whole number of row pairs" $lane_h]
}
set south_strip [expr {floor(($die_h - 2 * $lane_h - $channel) / 2 / $row_pair) * $row_pair}]
set north_y [snap_up [expr {$south_strip + $lane_h + $channel}] $row_pair]
if {$south_strip < 0 || $north_y + $lane_h > $die_h} {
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
  set y [expr {$row == 1 ? $north_y : $south_strip}]
  set orientation [expr {$row == 1 ? "R0" : "MX"}]
  place_inst -name [$inst getName] -location [list $x $y] -orientation $orientation -status FIRM
  puts [format "top floorplan: %s at %.2f %.2f %s" [$inst getName] $x $y $orientation]
}

# Split the top's cells between the input register and the rest
# The input register takes its named cells and every unnamed gate whose loads are all its own, such
# as the sideband's AND gates, which synthesis leaves outside the module's names.
set input_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [string match $input_pattern [$inst getName]]} {
    dict set input_cells [$inst getName] $inst
  }
}
if {![dict size $input_cells]} {
  error "top floorplan: no cells match the input register's $input_pattern"
}
set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $input_cells [$inst getName]]} continue
    set loads 0
    set own 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm} continue
        incr loads
        if {[dict exists $input_cells [[$load getInst] getName]]} { incr own }
      }
      if {[llength [[$iterm getNet] getBTerms]]} { set own -1 }
    }
    if {$loads > 0 && $own == $loads} {
      dict set input_cells [$inst getName] $inst
      set grown 1
    }
  }
}

# Take the lanes' own copies of the configuration broadcast out of the east region
# A copy that loads one lane of the west column joins the input register in the west strip, and
# one of the east column goes to the junction of the channels. The channel east of the junction
# then carries the shared bus once instead of four copies.
proc loaded_blocks {net} {
  set blocks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend blocks $inst
      } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  lsort -unique $blocks
}
set junction_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $input_cells [$inst getName]]} continue
  set copy 0
  foreach pattern $lane_copy_patterns {
    if {[string match $pattern [$inst getName]]} { set copy 1 }
  }
  if {!$copy} continue
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set loaded [loaded_blocks [$output getNet]]
  if {[llength $loaded] != 1} continue
  if {abs([ord::dbu_to_microns [lindex [[lindex $loaded 0] getLocation] 0]] - $west_strip) < 0.01} {
    dict set input_cells [$inst getName] $inst
  } else {
    dict set junction_cells [$inst getName] $inst
  }
}
set input_cells [dict values $input_cells]
set junction_cells [dict values $junction_cells]
set east_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [lsearch -exact $input_cells $inst] < 0 && [lsearch -exact $junction_cells $inst] < 0} {
    lappend east_cells $inst
  }
}

# Rows of the west strip and the channel
# The west strip's rows stop short of the lanes by the edge halo, and the channel's rows keep clear
# of the lanes' north and south edges, where their macros lie, by the macro halo. A channel row that
# touched a lane's edge put its rail 0.07 um from a macro's Metal1 and its n-well within 1.8 um of
# the macro's.
set lane_ys [lsort -real -unique [lmap inst $lanes { ord::dbu_to_microns [lindex [$inst getLocation] 1] }]]
set lanes_y0 [lindex $lane_ys 0]
set channel_y0 [expr {$lanes_y0 + $lane_h}]
set channel_y1 [lindex $lane_ys end]
set lanes_y1 [expr {$channel_y1 + $lane_h}]
set west_x1 [expr {floor(($west_strip - $lane_edge_halo) / $site_width + 1e-6) * $site_width}]
set channel_rows_y0 [expr {ceil(($channel_y0 + $macro_halo_y) / $row_height - 1e-6) * $row_height}]
set channel_rows_y1 [expr {floor(($channel_y1 - $macro_halo_y) / $row_height + 1e-6) * $row_height}]
set channel_rows [expr {int(round(($channel_rows_y1 - $channel_rows_y0) / $row_height))}]
set junction_x [expr {$west_strip + $lane_w + $channel / 2}]
set junction_x0 [expr {round(($junction_x - $junction_reach) / $site_width) * $site_width}]
set junction_x1 [expr {round(($junction_x + $junction_reach) / $site_width) * $site_width}]
if {$channel_open_rows > $channel_rows} {
  error "top floorplan: the channel has $channel_rows rows, fewer than the $channel_open_rows to keep open"
}

# Give the channel rows only in its middle, and across its height in the west strip and at the junction
# The channel's repeaters and the junction's registers took 8,500 um2 of its 78,000 um2 of rows. The
# rails of the middle rows join the straps of the west strip, the channel and the east strip into
# one grid. Rows under a placement blockage instead left the clock tree builder a channel it could
# not use, and it padded every branch to 7.1 to 9.9 ns of latency, which took 2,303 hold cells.
set open_y0 [expr {$channel_rows_y0 + ($channel_rows - $channel_open_rows) / 2 * $row_height}]
set open_y1 [expr {$open_y0 + $channel_open_rows * $row_height}]
set west_area [expr {$west_x1 * ($lanes_y1 - $lanes_y0 - ($channel_y1 - $channel_y0))}]
set channel_area [expr {$row_height * ($channel_open_rows * $keep_out_x + \
  ($channel_rows - $channel_open_rows) * ($junction_x1 - $junction_x0 + $west_strip))}]

# Size the east region for the target utilization, at the north end of the strip
# The top's utilization counts every row that takes cells, west strip and channel included. The
# region gets what the target leaves after the west strip and the channel's open rows, for the
# top's cells with their scan flops and what placement repair and the clock tree add.
set cell_area [scan_cell_area]
set placeable [expr {$cell_area * (1 + $repair_allowance) / $target_utilization}]
set region_x0 [expr {ceil(($keep_out_x + $region_margin) / $site_width) * $site_width}]
set region_x1 [expr {floor(($die_w - $region_margin) / $site_width) * $site_width}]
set region_y1 [expr {floor(($die_h - $region_margin) / $row_height) * $row_height}]
set region_area [expr {$placeable - $west_area - $channel_area}]
set region_h [snap_up [expr {$region_area / ($region_x1 - $region_x0)}] $row_height]
set region_y0 [expr {$region_y1 - $region_h}]
if {$region_area <= 0 || $region_y0 < $keep_out + $region_margin} {
  error [format "top floorplan: an east region of %.0f um2 does not fit the strip" $region_area]
}
puts [format "top floorplan: %.0f um2 of cells with scan flops, %.0f um2 placeable, of which west strip %.0f, channel %.0f and east region %.2f x %.2f um" \
  $cell_area $placeable $west_area $channel_area [expr {$region_x1 - $region_x0}] $region_h]

# Rows
# Rows lie only in the east region, the west strip and the horizontal channel. The strip holds the
# input register beside its pins, and the channel gives repeaters room on the way to the east lanes
# and back from the west lanes. The rest of the die takes no cells.
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
proc add_rows {name x0 y0 x1 y1} {
  global block site site_width row_height
  set first [expr {int(ceil($y0 / $row_height - 1e-6))}]
  set last [expr {int(floor($y1 / $row_height + 1e-6))}]
  set sites [expr {int(floor(($x1 - $x0) / $site_width + 1e-6))}]
  for {set index $first} {$index < $last} {incr index} {
    set orientation [expr {$index % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block ${name}_$index $site [ord::microns_to_dbu $x0] \
      [ord::microns_to_dbu [expr {$index * $row_height}]] $orientation HORIZONTAL $sites [$site getWidth]
  }
  puts [format "top floorplan: %d rows of %d sites in the %s" [expr {$last - $first}] $sites $name]
}
add_rows east $region_x0 $region_y0 $region_x1 $region_y1
add_rows west_south 0 $lanes_y0 $west_x1 $channel_y0
add_rows west_north 0 $channel_y1 $west_x1 $lanes_y1
add_rows channel 0 $open_y0 $region_x1 $open_y1
foreach {y0 y1} [list $channel_rows_y0 $open_y0 $open_y1 $channel_rows_y1] {
  if {$y1 <= $y0} continue
  add_rows channel_west 0 $y0 $west_strip $y1
  add_rows channel_junction $junction_x0 $y0 $junction_x1 $y1
}

# Block the channel east of the keep-out's edge
create_blockage -region [list $keep_out_x $channel_y0 $die_w $channel_y1]

# Fence the input register into the west strip and the rest into the east region
# The fences take only the synthesized cells. Buffers and clock cells that later steps add may go
# wherever a row is free, which keeps the channel for the repeaters.
set junction_box [list $junction_x0 $channel_y0 $junction_x1 $channel_y1]
foreach {name cells box} [list west $input_cells [list 0 $lanes_y0 $west_strip $lanes_y1] \
                              junction $junction_cells $junction_box \
                              east $east_cells [list $region_x0 $region_y0 $region_x1 $region_y1]] {
  if {![llength $cells]} continue
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts "top floorplan: [llength $cells] cells fenced into the $name region"
}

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

# East: stream output beside the east region, which holds the output register
place_edge_pins $east_pins east $pin_layer_horizontal $region_y0 $region_y1 10.08

# North: ring above the east strip, scan above the vertical channel
place_edge_pins $north_ring_pins north $pin_layer_vertical $keep_out_x $die_w 4.8
set channel_x [expr {$west_strip + $lane_w + $channel / 2}]
place_edge_pins $north_scan_pins north $pin_layer_vertical [expr {$channel_x - 300}] [expr {$channel_x + 300}] 4.8
