# ECO timing on a kit

source flow/extraction.tcl

# Give the database's routing layers the LEF's capacitance
# The database carries the technology of the frozen flow, so its routing layers take the kit's LEF
# values, which the estimates read for every layer that the layer RC script leaves out.
proc take_lef_capacitance {values} {
  set tech [[ord::get_db] getTech]
  dict for {name value} $values {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    $layer setCapacitance [dict get $value area]
    $layer setEdgeCapacitance [dict get $value edge]
    puts [format "eco: %s capacitance %.4g pF/um2, edge %.4g pF/um" $name [$layer getCapacitance] [$layer getEdgeCapacitance]]
  }
}

# Worst paths, slack and limits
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
