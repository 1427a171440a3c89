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

# Rails in the rows and TopMetal1 straps as the top's supply pins
# The channel's rails tie the straps of the strips and the channel together, so the grid needs no
# strap across the die below TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset

# One pair of TopMetal1 straps over the west strip, whose rows no lane-pitch strap reaches
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $west_strap_spacing \
  -pitch $strap_pitch -offset $west_strap_offset -number_of_straps 1
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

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
