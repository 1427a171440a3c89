# Channel crossing report

set level $::env(LEVEL)
set build $::env(LEVEL_DIR)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
source flow/setup.tcl
source scripts/wires.tcl
load_stage $stage
puts "channels: $level, $build/$stage.odb"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um {value} { ord::dbu_to_microns $value }

# Find the junction of the two channels between the lanes
set lanes [instances_of $lane_master]
set xs {}
set ys {}
foreach inst $lanes {
  set box [$inst getBBox]
  lappend xs [um [$box xMin]] [um [$box xMax]]
  lappend ys [um [$box yMin]] [um [$box yMax]]
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
lassign [lrange $xs 3 4] junction_x0 junction_x1
lassign [lrange $ys 3 4] junction_y0 junction_y1
if {$junction_x1 <= $junction_x0 || $junction_y1 <= $junction_y0} {
  error "channels: no junction between the lanes"
}
puts [format "channels: junction %.2f to %.2f um across, %.2f to %.2f um up" $junction_x0 $junction_x1 $junction_y0 $junction_y1]

# Cuts 5 um outside each side of the junction: name, orientation, place and span
set cuts [list \
  west vertical [expr {$junction_x0 - 5}] $junction_y0 $junction_y1 \
  east vertical [expr {$junction_x1 + 5}] $junction_y0 $junction_y1 \
  south horizontal [expr {$junction_y0 - 5}] $junction_x0 $junction_x1 \
  north horizontal [expr {$junction_y1 + 5}] $junction_x0 $junction_x1]

# Count the signal nets and wires that cross each cut, by layer
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend routing_layers $layer }
}
foreach {side orientation at low high} $cuts {
  set nets {}
  set layer_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach segment [wire_segments $wire] {
      lassign $segment layer x0 y0 x1 y1
      set x0 [um $x0]
      set y0 [um $y0]
      set x1 [um $x1]
      set y1 [um $y1]
      if {$orientation eq "vertical"} {
        set crosses [expr {$x0 < $at && $x1 > $at && $y1 > $low && $y0 < $high}]
      } else {
        set crosses [expr {$y0 < $at && $y1 > $at && $x1 > $low && $x0 < $high}]
      }
      if {$crosses} {
        dict set nets [$net getName] 1
        dict set layer_nets [$layer getName] [$net getName] 1
      }
    }
  }
  set parts {}
  foreach layer $routing_layers {
    set name [$layer getName]
    if {![dict exists $layer_nets $name]} continue
    set pitch [um [$layer getPitch]]
    set tracks [expr {int(($high - $low) / $pitch)}]
    set used [dict size [dict get $layer_nets $name]]
    lappend parts [format "%s %d of %d tracks" $name $used $tracks]
  }
  puts [format "channels: %s cut, %d nets (%s)" $side [dict size $nets] [join $parts ", "]]
}
