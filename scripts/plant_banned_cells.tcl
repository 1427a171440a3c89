# Banned cells planted in a copy of a frozen layout

source flow/setup.tcl
set source $::env(PLANT_SOURCE)
set count $::env(PLANT_COUNT)
read_db $source/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Swap hold buffers for delay cells and plain buffers for single-drive ones
# Each keeps its pins (A, X), and the delay cells take every banned master in turn.
remove_fillers
global_route -start_incremental
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set planted {}
set delays 0
set singles 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$delays < $count && $master eq "sg13g2_buf_2" && [string match hold* [$inst getName]]} {
    $inst swapMaster [$db findMaster [lindex $delay_cells [expr {$delays % 3}]]]
    lappend planted $inst
    incr delays
  } elseif {$singles < $count && $master eq "sg13g2_buf_2" && ![string match hold* [$inst getName]]} {
    $inst swapMaster [$db findMaster sg13g2_buf_1]
    lappend planted $inst
    incr singles
  }
}
if {$delays < $count || $singles < $count} {
  error "plant: only $delays delay cells and $singles single-drive buffers could be planted"
}

# Legalize the planted cells alone and route their nets again
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $planted && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $planted {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $build/plant_drc.rpt
filler_placement $fill_cells
global_connect

save_stage final
puts "plant: $delays delay cells and $singles sg13g2_buf_1 planted in $build/final.odb"
