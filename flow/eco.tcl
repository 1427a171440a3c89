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

# Router markers of a layout
# A marker counts for the signal nets it names. Markers between supply wires and a block's edge
# are the frozen layout's own, and sign-off's routing check leaves supply wires out.
proc router_markers {file} {
  drt::check_drc -output_file $file
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set block [ord::get_db_block]
  set signal {}
  set signal_count 0
  set supply_count 0
  foreach line $lines {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set nets {}
    foreach source $sources {
      if {![string match net:* $source]} continue
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net eq "NULL"} {
        error "eco: $file names a net $name that the layout lacks"
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    if {[llength $nets]} {
      incr signal_count
      foreach name $nets { dict set signal $name 1 }
    } else {
      incr supply_count
    }
  }
  if {[llength [lsearch -all -regexp $lines {violation type:}]] != $signal_count + $supply_count} {
    error "eco: $file holds markers without sources"
  }
  return [list [dict keys $signal] $signal_count $supply_count]
}
lassign [router_markers $build/frozen_drc.rpt] - frozen_signal_markers frozen_supply_markers
puts "eco: frozen layout has $frozen_signal_markers router markers on signal nets and $frozen_supply_markers on supply wires"

# Give each block the shapes of its new abstract
# The database holds the abstract that the frozen level read, and a block's own ECO can cover more.
# Held obstructions cannot be removed, so the new ones are added and the block then blocks both.
proc add_block_obstructions {lef} {
  set db [ord::get_db]
  set tech [$db getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set handle [open $lef]
  set text [read $handle]
  close $handle
  if {![regexp -line {^MACRO\s+(\S+)} $text -> name] || [set master [$db findMaster $name]] eq "NULL"} {
    error "eco: $lef names no block of the layout"
  }
  set held {}
  foreach box [$master getObstructions] {
    dict set held "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]" 1
  }
  set layer ""
  set added 0
  foreach line [split [string range $text [string first "\n  OBS" $text] end] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {[lindex $words 0] eq "RECT"} {
      lassign [lmap value [lrange $words 1 4] { expr {round($value * $dbu)} }] x0 y0 x1 y1
      if {![dict exists $held "$layer $x0 $y0 $x1 $y1"]} {
        odb::dbBox_create $master [$tech findLayer $layer] $x0 $y0 $x1 $y1
        incr added
      }
    }
  }
  puts "eco: $name holds [dict size $held] obstructions, $added added from $lef"
}
foreach view $block_lefs {
  add_block_obstructions $view
}
set block_conflicts {}
if {[llength $block_lefs]} {
  lassign [router_markers $build/block_drc.rpt] block_conflicts count
  puts "eco: [llength $block_conflicts] nets run into the blocks' new shapes ($count markers)"
}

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
# The sites between the top's rows and the lanes' west edges keep their one-site fill cells
if {[info exists lane_edge_halo]} {
  fill_block_edges [list $lane_master] $lane_edge_halo sg13g2_fill_1
}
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
foreach name $block_conflicts {
  dict set touched $name [$block findNet $name]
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
lassign [router_markers $build/final_drc.rpt] - signal_markers supply_markers
puts "eco: router markers on signal nets $signal_markers, on supply wires $supply_markers (frozen $frozen_supply_markers)"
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

# Clock offsets of the macros and port registers against the mean arrival, at the slow corner
source flow/early_clock.tcl
report_early_pins macros [macro_clock_pins $macro_clock_masters $macro_clock_pin]
report_early_pins inputs [port_register_clock_pins $quiet_inputs $input_logic_depth]
report_early_pins outputs [output_register_clock_pins $quiet_outputs]

if {$violations || $signal_markers || $supply_markers > $frozen_supply_markers || [llength $unrouted] || [llength $moved]
    || !$pins_kept || !$outline_kept} {
  error "eco: the layout is not clean"
}
puts "eco: done"
