# Scan chain stitching

# Find the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# Net on a pin, made if the pin has none
proc pin_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Chains of the level's own flops, from the netlist's scan ports
# A scan input that already reaches a block's pin, directly or through buffers, belongs to a chain
# through that block and is left alone. The own chains take their clocks from the list in order,
# and the last clock serves every further chain.
proc reaches_block {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} { return 1 }
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return 0
}

proc own_scan_chains {clocks} {
  set block [ord::get_db_block]
  set indexes {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} { lappend indexes $index }
  }
  set chains {}
  foreach index [lsort -integer $indexes] {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$net ne "NULL" && [reaches_block $net]} continue
    set clock [lindex $clocks [expr {min([llength $chains], [llength $clocks] - 1)}]]
    lappend chains [list "scan_in\[$index\]" "scan_out\[$index\]" $clock]
  }
  if {![llength $chains]} {
    error "scan: no scan ports for the level's own chains"
  }
  return $chains
}

# Rank of the flops clocked apart, late ones first
# A hop from a flop clocked early to one clocked later must be padded for hold, which once took 22
# buffers on one hop. Flops clocked late for the outputs therefore start their chains and flops
# clocked early for the inputs end them, so every hop runs from a later clock edge to the same or an
# earlier one. The order is the setting scan_clock_order.
proc clock_ranks {early_pins late_pins} {
  global scan_clock_order
  set ranks {}
  foreach {kind pins} [list late $late_pins early $early_pins] {
    foreach pin $pins {
      dict set ranks [string range $pin 0 end-4] [lsearch -exact $scan_clock_order $kind]
    }
  }
  return $ranks
}

proc clock_rank {ranks inst} {
  global scan_clock_order
  set name [$inst getName]
  expr {[dict exists $ranks $name] ? [dict get $ranks $name] : [lsearch -exact $scan_clock_order normal]}
}

# Stitch the scan flops of each clock into chains by location
# Each clock's flops are cut into horizontal stripes of equal count, one for each of its chains, and
# each chain runs west to east through its stripe, late-clocked flops first and early-clocked flops
# last. A chain never ends on the first stage of a synchronizer, whose output would then reach a port
# unsynchronized.
proc stitch_scan_chains {chains limit first_stage_pattern {ranks {}}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} continue
    dict lappend flops [clock_root [$inst findITerm CLK]] $inst
  }

  set by_clock {}
  foreach chain $chains {
    lassign $chain scan_in scan_out clock
    dict lappend by_clock $clock [list $scan_in $scan_out]
  }
  foreach clock [dict keys $flops] {
    if {![dict exists $by_clock $clock]} {
      error "scan: [llength [dict get $flops $clock]] flops on clock '$clock' have no chain"
    }
  }

  dict for {clock ports} $by_clock {
    set members [expr {[dict exists $flops $clock] ? [dict get $flops $clock] : {}}]
    set count [llength $ports]
    set per_chain [expr {int(ceil(double([llength $members]) / $count))}]
    # Over the limit the chains are still stitched, so placement goes on and the floorplan check
    # fails on them.
    if {$per_chain > $limit} {
      puts "scan: WARNING $clock needs $per_chain flops a chain, over the limit of $limit"
    }
    set placed [lmap inst $members { list [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0] $inst }]
    set placed [lsort -integer -index 0 [lsort -integer -index 1 $placed]]
    foreach port_pair $ports index [lsort -integer [lmap port $ports { incr i }]] {
      lassign $port_pair scan_in scan_out
      set stripe [lrange $placed [expr {($index - 1) * $per_chain}] [expr {$index * $per_chain - 1}]]
      set chain [lmap entry [lsort -integer -index 1 $stripe] { lindex $entry 2 }]
      set chain [lsort -command [list compare_ranks $ranks] $chain]
      set chain [move_first_stages $chain $first_stage_pattern]
      connect_chain $block $chain $scan_in $scan_out
      puts "scan: chain $scan_in to $scan_out on $clock, [llength $chain] flops"
    }
    unset -nocomplain i
  }
}

proc compare_ranks {ranks a b} {
  expr {[clock_rank $ranks $a] - [clock_rank $ranks $b]}
}

# Keep synchronizer first stages off the end of a chain
proc move_first_stages {chain pattern} {
  if {$pattern eq ""} { return $chain }
  while {[llength $chain] > 1 && [string match $pattern [[lindex $chain end] getName]]} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
  }
  return $chain
}

# Wire one chain between two ports
proc connect_chain {block chain scan_in scan_out} {
  set in_port [$block findBTerm $scan_in]
  set out_port [$block findBTerm $scan_out]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan: no port $scan_in or $scan_out"
  }
  set previous [$in_port getNet]
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [pin_net $block [$inst findITerm Q] "[$inst getName]_scan_q"]
  }

  # Replace the constant that held the output low
  set old_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  remove_constant_driver $old_net
}

# Remove the tie cell, and any buffer after it, that drive a net with no load left
proc remove_constant_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || $driver eq ""} return
    set master [[$driver getMaster] getName]
    set next "NULL"
    if {[string match sg13g2_buf_* $master]} {
      set next [[$driver findITerm A] getNet]
    } elseif {![string match sg13g2_tie* $master]} {
      return
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}
