# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Offset of the lanes' straps in die coordinates
set lanes [instances_of $lane_master]
set lane_x [ord::dbu_to_microns [lindex [[lindex $lanes 0] getLocation] 0]]
set strap_offset [expr {fmod($lane_x + $lane_strap_offset, $strap_pitch)}]

# Metal5 tie pairs in the south strip and the channel, one lane pitch apart
set lane_h [ord::dbu_to_microns [[[lindex $lanes 0] getMaster] getHeight]]
set lane_ys [lsort -real [lmap inst $lanes { ord::dbu_to_microns [lindex [$inst getLocation] 1] }]]
set tie_pitch [expr {[lindex $lane_ys end] - [lindex $lane_ys 0]}]
set tie_offset [expr {([lindex $lane_ys 0] + $lane_h + [lindex $lane_ys end]) / 2 - $tie_pitch - 5.0}]

# Rails in the region, TopMetal1 straps as the top's supply pins, and Metal5 straps in the strips
# and the channel that tie the TopMetal1 straps together (none in the north strip, which would cut
# the region's rails off their straps)
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 4.0 -spacing 2.0 -pitch $tie_pitch -offset $tie_offset -number_of_straps 2
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

pdngen

# Join each lane's supply straps to the top's
# The grid builder stops the top's straps short of every lane, so each lane strap gets a TopMetal1
# box of its own net that runs a few microns past both lane edges onto the top's strap ends.
set bridge 6.0
set joined 0
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach inst $lanes {
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [$inst getOrigin]
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
        set rect [$box getBox]
        $transform apply $rect
        if {[$rect dy] < [$rect dx]} continue
        set extra [ord::microns_to_dbu $bridge]
        odb::dbSBox_create $wire [$box getTechLayer] [$rect xMin] [expr {[$rect yMin] - $extra}] \
          [$rect xMax] [expr {[$rect yMax] + $extra}] STRIPE
        incr joined
      }
    }
  }
}
puts "top grid: $joined lane straps joined"
