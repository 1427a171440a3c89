# Views of a routed level

source flow/setup.tcl
source flow/extraction.tcl
load_stage final

# Constraints without the port drivers
# A view would count the driving cell of the clock port into every arc, so the SDC is read without
# its set_driving_cell lines.
set handle [open $sdc]
set lines [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*set_driving_cell}]
close $handle
set view_sdc $build/views_$corner.sdc
set handle [open $view_sdc w]
puts $handle [join $lines "\n"]
close $handle
set sdc $view_sdc
load_timing 1

# Read the final stage's SPEF of this corner
read_corner_spefs $build/final

# Timing view of this session's corner
# Each corner is written in a session of its own, since a session with several corners gives every
# view the slow clock-to-output.
puts "views: $design_top at the $corner corner"
write_timing_model -library_name ${design_top}_$corner $build/${design_top}_$corner.lib

# Layout view, written with the slow corner's session
# The level above reads the merged shapes away from the pins and the drawn shapes near them (the
# combining script says why).
if {$corner eq "slow"} {
  write_abstract_lef -bloat_factor 1 $build/${design_top}_merged.lef
  write_abstract_lef -bloat_factor 0 $build/${design_top}_drawn.lef
  if {[catch {exec python3 flow/abstract_lef.py $build/${design_top}_merged.lef $build/${design_top}_drawn.lef \
      $build/$design_top.lef --reach 10} result]} {
    puts $result
    error "views: the abstract of $design_top could not be combined"
  }
  puts $result
  file delete $build/${design_top}_merged.lef $build/${design_top}_drawn.lef
}
