# Pin order of a routed level

set build $::env(LEVEL_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef [expr {[info exists ::env(KIT_DIR)] ? "$::env(KIT_DIR)/sg13g2_tech.lef" : "$platform/lef/sg13g2_tech.lef"}]
read_lef $tech_lef
read_db $build/final.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set west [$die xMin]
set east [$die xMax]
set south [$die yMin]
set north [$die yMax]

# Place each signal pin on the die edge that its shape touches
# Supply pins are the straps over the whole block and have no edge, so they are left out.
set rows {}
set failed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set shapes [$bterm getBPins]
  if {[llength $shapes] != 1 || [llength [[lindex $shapes 0] getBoxes]] != 1} {
    puts "pins: $name has [llength $shapes] pin shapes, expected one box"
    incr failed
    continue
  }
  set box [lindex [[lindex $shapes 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == $west} {
    set edge west
    set along [expr {$y - $south}]
  } elseif {[$box xMax] == $east} {
    set edge east
    set along [expr {$y - $south}]
  } elseif {[$box yMax] == $north} {
    set edge north
    set along [expr {$x - $west}]
  } elseif {[$box yMin] == $south} {
    set edge south
    set along [expr {$x - $west}]
  } else {
    puts "pins: $name lies on no die edge"
    incr failed
    continue
  }
  lappend rows [list $edge $along $name $layer [$bterm getIoType] $x $y]
}
if {$failed || ![llength $rows]} {
  error "pins: $failed pins could not be placed on an edge"
}

# Write the pins edge by edge, from south to north on the sides and from west to east on the others
set handle [open $::env(PINS_FILE) w]
puts $handle "edge,order,pin,direction,layer,position_um,x_um,y_um"
foreach edge {west north east south} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name layer direction x y
    incr order
    puts $handle [join [list $edge $order $name [string tolower $direction] $layer \
      [format %.3f [ord::dbu_to_microns $along]] [format %.3f [ord::dbu_to_microns $x]] \
      [format %.3f [ord::dbu_to_microns $y]]] ,]
  }
  puts "pins: $order on the $edge edge"
}
close $handle
puts "pins: [llength $rows] pins written to $::env(PINS_FILE)"
