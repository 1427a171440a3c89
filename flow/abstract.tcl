# Abstract of a placed level

source flow/setup.tcl
load_stage place
load_timing
estimate_parasitics -placement

# Timing view of this session's corner
# Each corner is written in a session of its own, since a session with several corners gives every
# view the slow clock-to-output. The view is an estimate from placement with ideal clocks until the
# level is routed.
write_timing_model -library_name ${design_top}_$corner $build/${design_top}_$corner.lib

# Layout view, written with the slow corner's session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_factor 1 $build/$design_top.lef

  # Open the supply straps to the level above
  # The abstract also lists each TopMetal1 supply strap as an obstruction, which would stop the
  # top's straps from running over the lane's own. Drop those copies and keep the pins.
  set lef_file $build/$design_top.lef
  set handle [open $lef_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set pin_shapes {}
  set layer ""
  set section ""
  foreach line $lines {
    if {[regexp {^\s*PIN (\S+)} $line -> name]} { set section pin }
    if {[regexp {^\s*OBS} $line]} { set section obs }
    if {[regexp {^\s*LAYER (\S+)} $line -> layer]} continue
    if {$section eq "pin" && $layer eq "TopMetal1" && [regexp {^\s*RECT\s+(.*?)\s*;} $line -> box]} {
      dict set pin_shapes [join $box " "] 1
    }
  }
  set kept {}
  set dropped 0
  set layer ""
  set section ""
  foreach line $lines {
    if {[regexp {^\s*PIN (\S+)} $line]} { set section pin }
    if {[regexp {^\s*OBS} $line]} { set section obs }
    if {[regexp {^\s*LAYER (\S+)} $line -> layer]} { lappend kept $line; continue }
    if {$section eq "obs" && $layer eq "TopMetal1" && [regexp {^\s*RECT\s+(.*?)\s*;} $line -> box]
        && [dict exists $pin_shapes [join $box " "]]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  set handle [open $lef_file w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  puts "abstract: $dropped supply strap obstructions dropped"
}
