# Late kit ECO

source flow/setup.tcl
if {![info exists eco_kit]} {
  error "eco: run with FLOW_VARIANT=flow/eco_settings.tcl"
}
puts "eco: $level from $frozen/final.odb on the kit in $eco_kit"
foreach name {final frozen} {
  file delete {*}[glob -nocomplain $build/$name.spef $build/${name}_*.spef]
}
read_db $frozen/final.odb
set block [ord::get_db_block]

# Give the database's layers the derived kit's values
source flow/eco_timing.tcl
set lef_values [lef_layers $tech_lef]
take_lef_capacitance $lef_values

load_timing 1
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the frozen layout on the derived kit
time_corners $build/frozen $lef_values
report_state "frozen layout on the derived kit"
source flow/report_cells.tcl

# Record the frozen cells, places and connections
set frozen_masters {}
set frozen_places {}
foreach inst [$block getInsts] {
  dict set frozen_masters [$inst getName] [[$inst getMaster] getName]
  dict set frozen_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set frozen_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set frozen_nets [$net getName] [net_pins $net]
}
proc pin_shapes {} {
  set shapes {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
set frozen_pins [pin_shapes]
proc outline {} {
  set block [ord::get_db_block]
  lmap box [list [$block getDieArea] [$block getCoreArea]] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
}
set frozen_outline [outline]

# Replace the banned cells
# Each has pins A and X. A delay cell becomes an sg13g2_buf_2, and hold repair below pads its path
# again with allowed buffers where the buffer alone falls short.
set replacement sg13g2_buf_2
set replaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $late_kit_banned} {
    puts "eco: replacing [$inst getName] ([[$inst getMaster] getName]) by $replacement"
    replace_cell $inst $replacement
    incr replaced
  }
}
puts "eco: $replaced banned cells replaced"

# Repair on the extracted wires
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_design_margin -cap_margin $eco_design_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin

# Place new and resized cells only
# Every unchanged cell is locked while the legalizer runs, then set back to its frozen status. Repair
# can move a resized cell or push a neighbour aside to seat a buffer, so every frozen cell goes back
# to its frozen place first, and the legalizer moves a resized one only where it no longer fits.
set locked {}
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen_masters $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [dict get $frozen_places $name] x y orient
  if {[list $x $y $orient] ne [concat [$inst getLocation] [$inst getOrient]]} {
    $inst setOrient $orient
    $inst setLocation $x $y
    incr restored
  }
  if {[dict get $frozen_masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] unchanged cells locked, $restored frozen cells put back in their places"
join_fences
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Tear up the wires of touched nets
# A net is touched when its pins differ from the frozen ones or one of its cells is new, resized or
# moved.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen_masters $name] && [dict get $frozen_masters $name] eq [[$inst getMaster] getName]
      && [dict get $frozen_places $name] eq [concat [$inst getLocation] [$inst getOrient]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $frozen_nets $name] || [dict get $frozen_nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched, $destroyed wires torn up"

# Route the touched nets again
global_route -end_incremental -congestion_report_file $build/congestion.rpt
repair_antennas $antenna_cell -ratio_margin 10
check_placement -verbose
detailed_route -output_drc $build/route_drc.rpt -verbose 1
check_antennas -report_file $build/antenna.rpt

# Fill and supplies
filler_placement $fill_cells
check_placement -verbose
global_connect

# Router violations and unrouted nets
set handle [open $build/route_drc.rpt]
set report [read $handle]
close $handle
set violations [regexp -all -line {^\s*violation type:} $report]
if {$violations == 0 && [string trim $report] ne ""} {
  error "eco: $build/route_drc.rpt holds lines that are no violation"
}
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "eco: router violations $violations, unrouted nets [llength $unrouted] [lrange $unrouted 0 9]"

# Macros, lanes, pins and outline stay
set moved {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![dict exists $frozen_places $name] || [dict get $frozen_places $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
set outline_kept [expr {$frozen_outline eq [outline]}]
set pins_kept [expr {$frozen_pins eq [pin_shapes]}]
puts "eco: macros moved [llength $moved] $moved, pins kept $pins_kept, outline kept $outline_kept"

# Save the layout
# The database and DEF are written before extraction, which drops the router's patches.
save_stage final
write_verilog $build/final.v

# Time the ECO layout
time_corners $build/final $lef_values
write_sdc $build/final.sdc
report_state "ECO layout on the derived kit"
source flow/report_cells.tcl
report_clock_latency -digits 3
report_clock_skew -digits 3

if {$violations || [llength $unrouted] || [llength $moved] || !$pins_kept || !$outline_kept} {
  error "eco: the layout is not clean"
}
puts "eco: done"
