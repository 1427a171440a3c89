# Lane floorplan

set site_width 0.48
set row_height 3.78
set row_masters [instances_of $row_macro]
set band_masters [instances_of $band_macro]
if {[llength $row_masters] != 6 || [llength $band_masters] != 1} {
  error "lane floorplan: expected six $row_macro and one $band_macro, found [llength $row_masters] and [llength $band_masters]"
}
set db [ord::get_db]
set row_w [ord::dbu_to_microns [[$db findMaster $row_macro] getWidth]]
set row_h [ord::dbu_to_microns [[$db findMaster $row_macro] getHeight]]
set band_w [ord::dbu_to_microns [[$db findMaster $band_macro] getWidth]]
set band_h [ord::dbu_to_microns [[$db findMaster $band_macro] getHeight]]

# Size the central band for the target utilization
# The scan twins are counted now, since scan replacement follows this stage.
set cell_area [scan_cell_area]
set halo_area [expr {($band_w + 2 * $macro_halo_x) * ($band_h + 2 * $macro_halo_y) - $band_w * $band_h \
  + 2 * $lane_width * $macro_halo_y}]
set band_need [expr {$cell_area / $target_utilization + $band_w * $band_h + $halo_area}]
set lane_height [snap_up [expr {2 * $row_h + $band_need / $lane_width}] $row_height]
puts [format "lane floorplan: cells %.0f um2 with scan flops need an outline of %.2f x %.2f um at %.0f%%" \
  $cell_area $lane_width $lane_height [expr {100 * $target_utilization}]]

# Hold the outline to the largest lane that the die allows
# Over that, the lane is built at the largest outline so the flow goes on, and the floorplan check
# fails on its utilization.
if {$lane_height > $lane_height_max} {
  set lane_height [expr {floor($lane_height_max / $row_height) * $row_height}]
  set band_free [expr {$lane_width * ($lane_height - 2 * $row_h) - $band_w * $band_h - $halo_area}]
  puts [format "lane floorplan: WARNING outline held at %.2f um, utilization %.1f%%" \
    $lane_height [expr {100 * $cell_area / $band_free}]]
}
set band_height [expr {$lane_height - 2 * $row_h}]

# Outline
# The macro rows sit on the north and south edges, so the core is the whole die.
initialize_floorplan -die_area [list 0 0 $lane_width $lane_height] \
  -core_area [list 0 0 $lane_width $lane_height] -site CoreSite

# Space the macro rows evenly
# Gaps between the macros of a row equal the margins at the west and east edges.
set row_gap [expr {floor(($lane_width - 3 * $row_w) / 4 / $site_width) * $site_width}]
set row_start [expr {($lane_width - 3 * $row_w - 2 * $row_gap) / 2}]
puts [format "lane floorplan: macro row gap %.2f um" $row_gap]

# Place the north row with pins facing south
foreach inst [lrange $row_masters 0 2] column {0 1 2} {
  set x [expr {$row_start + $column * ($row_w + $row_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$lane_height - $row_h}]] -orientation R0 -exact
}

# Place the south row mirrored, with pins facing north
foreach inst [lrange $row_masters 3 5] column {0 1 2} {
  set x [expr {$row_start + $column * ($row_w + $row_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x 0] -orientation MX -exact
}

# Place the pair macro in the middle of the band, pins facing south
set band_x [expr {round(($lane_width - $band_w) / 2 / $site_width) * $site_width}]
set band_y [expr {round(($row_h + ($band_height - $band_h) / 2) / $row_height) * $row_height}]
place_macro -macro_name [[lindex $band_masters 0] getName] -location [list $band_x $band_y] -orientation R0 -exact
foreach inst [concat $row_masters $band_masters] {
  $inst setPlacementStatus FIRM
}

# Tracks
source flow/tracks.tcl

# Rows around the macros
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Pins on the west and east edges of the band
proc place_edge_pins {patterns x_edge low high} {
  global pin_layer
  set ports {}
  foreach pattern $patterns {
    set names [lmap port [get_ports $pattern] { get_full_name $port }]
    lappend ports {*}[lsort -dictionary $names]
  }
  set step [expr {floor(($high - $low) / ([llength $ports] + 1) / 0.42) * 0.42}]
  set step [expr {min($step, 5.04)}]
  set y [expr {($low + $high) / 2 - $step * ([llength $ports] - 1) / 2}]
  foreach port $ports {
    set y [expr {round($y / 0.42) * 0.42}]
    place_pin -pin_name $port -layer $pin_layer -location [list $x_edge $y] -force_to_die_boundary
    set y [expr {$y + $step}]
  }
  puts [format "lane floorplan: %d pins at %.2f um pitch" [llength $ports] $step]
}
set band_low [expr {$row_h + $macro_halo_y}]
set band_high [expr {$lane_height - $row_h - $macro_halo_y}]
place_edge_pins $west_pins 0 $band_low $band_high
place_edge_pins $east_pins $lane_width $band_low $band_high
