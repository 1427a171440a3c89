# Floorplan and scan check

set level $::env(LEVEL)
set build $::env(LEVEL_DIR)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
source flow/setup.tcl

# Settings of a planted fault
if {[info exists ::env(CHECK_OVERRIDES)]} {
  source $::env(CHECK_OVERRIDES)
}
source flow/stitch.tcl
source flow/early_clock.tcl
source scripts/wires.tcl
load_stage $stage
puts "check: $level, $build/$stage.odb"
set scan_chain_ports [own_scan_chains $own_chain_clocks]

set failures 0
proc fail {text} {
  global failures
  puts "check: FAIL $text"
  incr failures
}
proc pass {text} {
  puts "check: ok   $text"
}

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
proc um {value} { ord::dbu_to_microns $value }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

# Every instance placed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} { fail "$unplaced instances unplaced" } else { pass "every instance placed" }

# Utilization over the placeable rows
set row_area 0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_area [expr {$row_area + [$row getSiteCount] * [um [$site getWidth]] * [um [$site getHeight]]}]
}
set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $area}]
  } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$row_area <= 0} {
  fail "no placement rows"
} else {
  set utilization [expr {$cell_area / $row_area}]
  set text [format "utilization %.1f%% of %.0f um2 placeable (limit %.0f%%)" [expr {100 * $utilization}] $row_area [expr {100 * $utilization_limit}]]
  if {$utilization <= $utilization_limit} {
    pass $text
  } elseif {[pending_reason $utilization_key] ne ""} {
    puts "check: open $text, listed in signoff/pending as $utilization_key"
  } else {
    fail $text
  }
}
set die_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
puts [format "check: die %.2f x %.2f um, macros and blocks %.0f um2, blocked and unused %.0f um2" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $block_area [expr {$die_area - $block_area - $row_area}]]

# Routing layers
# Signals stay at or below the level's top routing layer, supplies at or below TopMetal1.
set signal_top [[$tech findLayer $top_routing_layer] getRoutingLevel]
set supply_top [[$tech findLayer TopMetal1] getRoutingLevel]
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getRoutingLevel] > $supply_top} { incr above }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach segment [wire_segments $wire] {
      if {[[lindex $segment 0] getRoutingLevel] > $signal_top} { incr above }
    }
  }
}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_top : $signal_top}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} { incr above }
    }
  }
}
if {$above} {
  fail "$above shapes above their layer limit ($top_routing_layer for signals, TopMetal1 for supplies)"
} else {
  pass "signals up to $top_routing_layer, supplies up to TopMetal1"
}

# Pin sides
proc port_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      if {abs($x0 - $die_x0) < 0.01} { lappend sides west }
      if {abs($x1 - $die_x1) < 0.01} { lappend sides east }
      if {abs($y1 - $die_y1) < 0.01} { lappend sides north }
      if {abs($y0 - $die_y0) < 0.01} { lappend sides south }
    }
  }
  lsort -unique $sides
}
proc check_side {patterns side {low ""}} {
  global block
  set wrong {}
  set count 0
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      incr count
      set sides [port_side $bterm]
      if {$sides ne [list $side]} {
        lappend wrong "[$bterm getName] ($sides)"
        continue
      }
      if {$low ne ""} {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if {[um [$box yMin]] < $low} { lappend wrong "[$bterm getName] (below $low)" }
          }
        }
      }
    }
  }
  if {$count == 0} {
    fail "no port matches $patterns"
  } elseif {[llength $wrong]} {
    fail "[llength $wrong] of $count ports off the $side edge, such as [lindex $wrong 0]"
  } else {
    pass "$count ports on the $side edge"
  }
}
set supplies 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { incr supplies }
}

# Level geometry
if {$level eq "lane"} {
  check_side $west_pins west
  check_side $east_pins east

  # Macro rows and the pair macro
  set row_w 0.0
  foreach inst [instances_of $row_macro] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set orient [$inst getOrient]
    if {abs($y1 - $die_y1) < 0.01 && $orient eq "R0"} {
      pass "[$inst getName] on the north edge, R0"
    } elseif {abs($y0 - $die_y0) < 0.01 && $orient eq "MX"} {
      pass "[$inst getName] on the south edge, MX"
    } else {
      fail "[$inst getName] at $x0 $y0 $orient, neither north R0 nor south MX"
    }
  }
  foreach inst [instances_of $band_macro] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set centre [expr {($x0 + $x1) / 2}]
    if {[$inst getOrient] ne "R0" || abs($centre - ($die_x0 + $die_x1) / 2) > 1.0} {
      fail "[$inst getName] not R0 in the middle of the band"
    } else {
      pass "[$inst getName] R0 in the middle of the band, pins facing south"
    }
  }
} else {
  check_side $west_pins west
  check_side $east_pins east [expr {$keep_out + 1.0}]
  check_side [concat $north_ring_pins $north_scan_pins] north

  # Lane array
  set lanes [instances_of $lane_master]
  set xs {}
  set ys {}
  foreach inst $lanes {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
    set north [expr {$y0 > ($die_y0 + $die_y1) / 2}]
    set expected [expr {$north ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
      fail "[$inst getName] is [$inst getOrient], expected $expected"
    } else {
      pass "[$inst getName] $expected"
    }
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set vertical [expr {[lindex $xs 4] - [lindex $xs 3]}]
  set horizontal [expr {[lindex $ys 4] - [lindex $ys 3]}]
  foreach name {vertical horizontal} {
    set width [set $name]
    set text [format "%s channel %.2f um (limit %.0f)" $name $width $channel_limit]
    if {$width > $channel_limit || $width < 0} { fail $text } else { pass $text }
  }
  if {abs([lindex $xs 0] - $die_x0 - $west_strip) > 0.01} {
    fail "west lane column not at the west strip"
  } else {
    pass "west lane column flush with the [format %.2f $west_strip] um strip"
  }
  set keep_out_box [list [expr {$die_x1 - $keep_out}] $die_y0 $die_x1 [expr {$die_y0 + $keep_out}]]
  if {abs([lindex $xs end] - [lindex $keep_out_box 0]) > 0.01} {
    fail "east lane column does not end at the keep-out's west edge"
  } else {
    pass "east lane column ends at the keep-out's west edge"
  }
  set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
  set text [format "die %.3f mm2, aspect %.4f" [expr {$die_area / 1e6}] $aspect]
  if {$die_area > 7.0e6 || abs($aspect - 1.25) > 0.001} { fail $text } else { pass $text }

  # Keep-out: nothing placed, no metal, blocked for placement and on every routing layer
  set inside {}
  foreach inst [$block getInsts] {
    if {[overlaps [box_um [$inst getBBox]] $keep_out_box]} { lappend inside [$inst getName] }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps [box_um $box] $keep_out_box]} { lappend inside "[$net getName] supply wire" }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach segment [wire_segments $wire] {
        lassign $segment layer x0 y0 x1 y1
        if {[overlaps [list [um $x0] [um $y0] [um $x1] [um $y1]] $keep_out_box]} {
          lappend inside "[$net getName] wire"
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[overlaps [box_um $box] $keep_out_box]} { lappend inside "pin [$bterm getName]" }
      }
    }
  }
  if {[llength $inside]} {
    fail "[llength $inside] objects in the keep-out, such as [lindex $inside 0]"
  } else {
    pass "keep-out empty"
  }
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    set box [box_um [$blockage getBBox]]
    if {[lindex $box 0] <= [lindex $keep_out_box 0] + 0.01 && [lindex $box 3] >= [lindex $keep_out_box 3] - 0.01
        && [lindex $box 1] <= [lindex $keep_out_box 1] + 0.01 && [lindex $box 2] >= [lindex $keep_out_box 2] - 0.01} {
      set placement_blocked 1
    }
  }
  if {$placement_blocked} { pass "keep-out has a placement blockage" } else { fail "keep-out has no placement blockage" }
  set blocked_layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[overlaps [box_um $box] $keep_out_box] && [$box getTechLayer] ne "NULL"} {
      lappend blocked_layers [[$box getTechLayer] getName]
    }
  }
  set open {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked_layers} { lappend open [$layer getName] }
  }
  if {[llength $open]} { fail "keep-out open on [join $open {, }]" } else { pass "keep-out blocked on every routing layer" }
}

# Supply pins
if {$supplies < 2} { fail "supply pins missing" } else { pass "supply pins on VDD and VSS" }

# Scan chains
# Walk each chain from its scan input through the scan data pins to its scan output, passing the
# buffers that placement repair put on the way.
proc chain_load {net pin {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin} { return [$iterm getInst] }
  }
  if {$depth > 8} { return "" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set found [chain_load [[$inst findITerm X] getNet] $pin [expr {$depth + 1}]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}
proc chain_port {net port {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  if {$depth > 8} { return 0 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      if {[chain_port [[$inst findITerm X] getNet] $port [expr {$depth + 1}]]} { return 1 }
    }
  }
  return 0
}
# Flops that the tree clocks late or early, as the stitch ranked them
set early_pins [expr {$input_clock_advance != 0 ? [port_register_clock_pins $quiet_inputs $input_logic_depth] : {}}]
set late_pins [expr {$output_clock_delay != 0 ? [output_register_clock_pins $quiet_outputs] : {}}]
set ranks [clock_ranks $early_pins $late_pins]
puts "check: [llength $late_pins] flops clocked late and [llength $early_pins] early, chained in the order $scan_clock_order"

set stitched {}
foreach chain $scan_chain_ports {
  lassign $chain scan_in scan_out clock
  set port [$block findBTerm $scan_in]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no net on $scan_in"
    continue
  }
  set net [$port getNet]
  set length 0
  set clocks {}
  set last ""
  set rank -1
  set wrong_hops {}
  while 1 {
    set next [chain_load $net SCD]
    if {$next eq "" || [dict exists $stitched [$next getName]]} break
    dict set stitched [$next getName] 1
    incr length
    dict set clocks [clock_root [$next findITerm CLK]] 1
    set next_rank [clock_rank $ranks $next]
    if {$next_rank < $rank} {
      lappend wrong_hops "[$last getName] to [$next getName]"
    }
    set rank $next_rank
    set last $next
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} break
  }
  set reaches [expr {$net ne "NULL" && [chain_port $net $scan_out]}]
  set problems {}
  if {!$reaches} { lappend problems "does not reach $scan_out" }
  if {$length > $scan_chain_limit} { lappend problems "$length flops over $scan_chain_limit" }
  if {[dict keys $clocks] ne [list $clock]} { lappend problems "clocks [dict keys $clocks]" }
  if {$last ne "" && $first_stage_pattern ne "" && [string match $first_stage_pattern [$last getName]]} {
    lappend problems "ends on synchronizer stage [$last getName]"
  }
  if {$length == 0} { lappend problems "is empty" }
  if {[llength $wrong_hops]} {
    lappend problems "[llength $wrong_hops] hops against the order $scan_clock_order, first [lindex $wrong_hops 0]"
  }
  if {[llength $problems]} {
    fail "chain $scan_in: [join $problems {, }]"
  } else {
    pass "chain $scan_in to $scan_out, $length flops on $clock"
  }
}
set loose 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $stitched [$inst getName]]} { incr loose }
}
if {$loose} { fail "$loose scan flops on no chain" } else { pass "every scan flop on a chain" }

# Verdict
if {$failures} {
  error "check: $failures failures"
}
puts "check: passed"
