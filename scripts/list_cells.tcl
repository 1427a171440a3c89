# Cell listing of a layout

set database $::env(CELL_DATABASE)
set listing $::env(CELL_LISTING)
read_db $database

# Write one line per instance: name, master, class, status, place
set block [ord::get_db_block]
set handle [open $listing w]
puts $handle "# $database"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $handle [join [list [$inst getName] [$master getName] [$master getType] [$inst getPlacementStatus] $x $y [$inst getOrient]] "\t"]
  incr count
}
close $handle
puts "cells: $count instances of $database listed in $listing"
