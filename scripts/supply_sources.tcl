# Supply feed points of a level

set level $::env(LEVEL)
set build $::env(LEVEL_DIR)
source flow/setup.tcl
load_stage final

# Feed each TopMetal1 strap where a TopMetal2 strap of its net would cross it
# The chip's TopMetal2 is taken as the kit's stock grid lays it: 2.2 um straps on a 75.6 um pitch,
# VDD at 13.6 um and VSS half a pitch above, so each net is fed every 75.6 um along its straps.
set pitch 75.6
set width 2.2
set first {VDD 13.6 VSS 51.4}
set block [ord::get_db_block]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
puts "# [string totitle $level] supply feeds at the crossings of a TopMetal2 grid, printed by scripts/supply_sources.tcl"
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      set x0 [ord::dbu_to_microns [$box xMin]]
      set y0 [ord::dbu_to_microns [$box yMin]]
      set x1 [ord::dbu_to_microns [$box xMax]]
      set y1 [ord::dbu_to_microns [$box yMax]]
      if {$y1 - $y0 < $x1 - $x0} continue
      set x [format %.2f [expr {($x0 + $x1) / 2}]]
      for {set y [expr {[dict get $first $net_name] + $width / 2}]} {$y < $die_top} {set y [expr {$y + $pitch}]} {
        if {$y - $width / 2 >= $y0 && $y + $width / 2 <= $y1} {
          dict set points "$x [format %.2f $y]" 1
        }
      }
    }
  }
  if {![dict size $points]} {
    error "sources: $net_name has no TopMetal1 strap under the TopMetal2 grid"
  }

  # Print one line for each strap
  set straps {}
  foreach point [lsort -dictionary [dict keys $points]] {
    lassign $point x y
    dict lappend straps $x [format {["TopMetal1", %s, %s]} $x $y]
  }
  puts "sources.$net_name = \["
  foreach x [lsort -real [dict keys $straps]] {
    puts "  [join [dict get $straps $x] {, }],"
  }
  puts "\]"
  puts stderr "sources: $net_name fed at [dict size $points] points on [dict size $straps] straps"
}
