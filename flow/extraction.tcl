# Extraction at each corner

# Scale the capacitance per corner, because sign-off scales its extraction that way
set capacitance_spread {slow 1.12 typ 1.0 fast 0.88}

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

# SPEF of one corner
proc corner_spef {prefix corner} {
  return ${prefix}_$corner.spef
}

# Capacitance unit of a SPEF, from its header
proc spef_capacitance_unit {path} {
  set handle [open $path]
  set unit ""
  while {[gets $handle line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+PF} $line -> unit]} break
  }
  close $handle
  return $unit
}

# Extract the routed wires and write a SPEF for each corner
# The layer RC script gives each cut 2 ohms for the estimates and leaves that in the database, where
# extraction reads it. Sign-off extracts with the LEF's 20 ohms (22 for Cont), and with 2 ohms hold
# read up to 0.04 ns better than sign-off on long clock branches, so the cuts take the LEF's values.
# The rules give the nominal wires, and each corner's file scales their capacitance unit.
proc write_corner_spefs {prefix values spread_corners} {
  global rc_rules capacitance_spread
  set tech [[ord::get_db] getTech]
  dict for {name value} $values {
    set layer [$tech findLayer $name]
    if {[dict exists $value cut] && $layer ne "NULL" && [$layer getType] eq "CUT"} {
      $layer setResistance [dict get $value cut]
    }
  }
  puts "extraction: cuts at [lmap cut {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    format "%s %s" $cut [[$tech findLayer $cut] getResistance] }] ohm"
  set_extraction_rules_file $rc_rules
  extract_parasitics -ext_model_file $rc_rules
  set nominal $prefix.spef
  write_spef $nominal
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  file delete $nominal
  foreach corner $spread_corners {
    set scale [dict get $capacitance_spread $corner]
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "extraction: $nominal has no *C_UNIT 1 PF to scale"
    }
    set handle [open [corner_spef $prefix $corner] w]
    puts -nonewline $handle $scaled
    close $handle
    puts "extraction: [corner_spef $prefix $corner] with capacitance scaled by $scale"
  }
}

# Read the SPEF of every corner of the session, then the SDC again
proc read_corner_spefs {prefix} {
  global corners
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $corner [corner_spef $prefix $corner]
    } else {
      read_spef [corner_spef $prefix $corner]
    }
  }
  read_constraints 1
}

# Extract and time the session's corners as sign-off does
proc time_corners {prefix values {spread_corners {slow typ fast}}} {
  write_corner_spefs $prefix $values $spread_corners
  read_corner_spefs $prefix
}
