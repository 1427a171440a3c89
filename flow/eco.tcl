# Late kit ECO

source flow/setup.tcl
if {![info exists eco_kit]} {
  error "eco: run with FLOW_VARIANT=flow/eco_settings.tcl"
}
puts "eco: $level from $frozen/final.odb on the kit in $eco_kit"
read_db $frozen/final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Give the database's layers the derived kit's values
# The database carries the technology of the frozen flow, so its routing layers take the derived
# LEF's capacitance, which the estimates read for every layer that the layer RC script leaves out.
proc lef_layers {path} {
  set handle [open $path]
  set values {}
  set layer ""
  foreach line [split [read $handle] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      LAYER { if {[llength $words] == 2} { set layer [lindex $words 1] } }
      END - VIA - VIARULE { set layer "" }
      CAPACITANCE { if {$layer ne ""} { dict set values $layer area [lindex $words 2] } }
      EDGECAPACITANCE { if {$layer ne ""} { dict set values $layer edge [lindex $words 1] } }
      RESISTANCE { if {$layer ne "" && [llength $words] == 3} { dict set values $layer cut [lindex $words 1] } }
    }
  }
  close $handle
  return $values
}
set lef_values [lef_layers $tech_lef]
dict for {name value} $lef_values {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
  $layer setCapacitance [dict get $value area]
  $layer setEdgeCapacitance [dict get $value edge]
  puts [format "eco: %s capacitance %.4g pF/um2, edge %.4g pF/um" $name [$layer getCapacitance] [$layer getEdgeCapacitance]]
}

load_timing 1
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extract and time each corner as sign-off does
# The derived rules give the nominal wires, and each corner's SPEF scales them by the spread.
# The layer RC script gives each cut 2 ohms for the estimates and leaves that in the database,
# where extraction reads it. Sign-off extracts with the LEF's 20 ohms, and with 2 ohms the stage read
# hold up to 0.04 ns better than sign-off on long clock branches, so the cuts take the LEF's values.
proc time_corners {name} {
  global build rc_rules corners capacitance_spread lef_values
  set tech [[ord::get_db] getTech]
  dict for {name value} $lef_values {
    set layer [$tech findLayer $name]
    if {[dict exists $value cut] && $layer ne "NULL" && [$layer getType] eq "CUT"} {
      $layer setResistance [dict get $value cut]
    }
  }
  puts "eco: cuts extracted at [lmap cut {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2} { format "%s %s" $cut [[$tech findLayer $cut] getResistance] }] ohm"
  set_extraction_rules_file $rc_rules
  extract_parasitics -ext_model_file $rc_rules
  write_spef $build/$name.spef
  set handle [open $build/$name.spef]
  set text [read $handle]
  close $handle
  foreach corner {slow typ fast} {
    set scale [dict get $capacitance_spread $corner]
    set handle [open $build/${name}_$corner.spef w]
    puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $handle
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $corner $build/${name}_$corner.spef
    } else {
      read_spef $build/${name}_$corner.spef
    }
  }
  read_constraints 1
}

proc report_state {title} {
  global corners
  puts "eco: $title"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 1 -format end
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end
  }
  report_checks -path_delay max -digits 3
  report_checks -path_delay min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Time the frozen layout on the derived kit
time_corners frozen
report_state "frozen layout on the derived kit"
source flow/report_cells.tcl

# Record the frozen cells, places and connections
set frozen_masters {}
set frozen_status {}
set frozen_places {}
foreach inst [$block getInsts] {
  dict set frozen_masters [$inst getName] [[$inst getMaster] getName]
  dict set frozen_status [$inst getName] [$inst getPlacementStatus]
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
set frozen_die [[$block getDieArea] ll][[$block getDieArea] ur]
set frozen_core [[$block getCoreArea] ll][[$block getCoreArea] ur]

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
# can push a neighbour aside to seat a buffer, so such a cell goes back to its frozen place first.
set locked {}
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen_masters $name] && [dict get $frozen_masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [dict get $frozen_places $name] x y orient
    if {[list $x $y $orient] ne [concat [$inst getLocation] [$inst getOrient]]} {
      $inst setOrient $orient
      $inst setLocation $x $y
      incr restored
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] unchanged cells locked, $restored of them put back in their frozen places"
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
set outline_kept [expr {$frozen_die eq "[[$block getDieArea] ll][[$block getDieArea] ur]"
  && $frozen_core eq "[[$block getCoreArea] ll][[$block getCoreArea] ur]"}]
set pins_kept [expr {$frozen_pins eq [pin_shapes]}]
puts "eco: macros moved [llength $moved] $moved, pins kept $pins_kept, outline kept $outline_kept"

# Save the layout
# The database and DEF are written before extraction, which drops the router's patches.
save_stage final
write_verilog $build/final.v

# Time the ECO layout
time_corners final
write_sdc $build/final.sdc
report_state "ECO layout on the derived kit"
source flow/report_cells.tcl
report_clock_latency -digits 3
report_clock_skew -digits 3

if {$violations || [llength $unrouted] || [llength $moved] || !$pins_kept || !$outline_kept} {
  error "eco: the layout is not clean"
}
puts "eco: done"
