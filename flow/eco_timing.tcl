# ECO timing on a kit

# Layer values of a technology LEF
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

# Extract and time each corner as sign-off does
# The rules give the nominal wires, and each corner's SPEF scales them by sign-off's spread. The
# layer RC script gives each cut 2 ohms for the estimates and leaves that in the database, where
# extraction reads it. Sign-off extracts with the LEF's 20 ohms, and with 2 ohms the ECO read hold
# up to 0.04 ns better than sign-off on long clock branches, so the cuts take the LEF's values.
proc time_corners {spef values} {
  global rc_rules corners capacitance_spread
  set tech [[ord::get_db] getTech]
  dict for {name value} $values {
    set layer [$tech findLayer $name]
    if {[dict exists $value cut] && $layer ne "NULL" && [$layer getType] eq "CUT"} {
      $layer setResistance [dict get $value cut]
    }
  }
  puts "eco: cuts extracted at [lmap cut {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    format "%s %s" $cut [[$tech findLayer $cut] getResistance] }] ohm"
  set_extraction_rules_file $rc_rules
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef.spef
  set handle [open $spef.spef]
  set text [read $handle]
  close $handle
  foreach corner {slow typ fast} {
    set handle [open ${spef}_$corner.spef w]
    puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $capacitance_spread $corner] PF"]
    close $handle
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $corner ${spef}_$corner.spef
    } else {
      read_spef ${spef}_$corner.spef
    }
  }
  read_constraints 1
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
