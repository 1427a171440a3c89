# Early clock pins

# Rise arrival at a pin, midway between early and late
proc rise_arrival {pin_name clock} {
  global corner corners
  set pin [sta::find_pin $pin_name]
  set scope [expr {[llength $corners] > 1 ? [list -scene $corner] : {}}]
  with_output_to_variable text { report_arrival {*}$scope -digits 6 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "early clock: no rise arrival of $clock at $pin_name"
}

# Clock pins of the macros
proc macro_clock_pins {masters pin_name} {
  set pins {}
  foreach master $masters {
    foreach inst [instances_of $master] {
      lappend pins "[$inst getName]/$pin_name"
    }
  }
  return $pins
}

# Clock pins of the registers that the data inputs load, through buffers and inverters and up to
# the given number of other gates
# Clock, reset and scan enable ports are left out, as are scan data pins.
proc port_register_clock_pins {skipped_ports {gates 0}} {
  set block [ord::get_db_block]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    if {[lsearch -exact $skipped_ports [$bterm getName]] >= 0} continue
    set nets [list [list [$bterm getNet] 0]]
    while {[llength $nets]} {
      lassign [lindex $nets 0] net depth
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$inst findITerm CLK] ne "NULL"} {
          if {[[$iterm getMTerm] getName] eq "D"} { lappend pins "[$inst getName]/CLK" }
          continue
        }
        set next $depth
        if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} { incr next }
        if {$next > $gates} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [list [$output getNet] $next] }
        }
      }
    }
  }
  lsort -unique $pins
}

# Clock pins of the registers that drive the data outputs, through buffers and inverters
# Outputs that match a skipped pattern are left out, such as the scan outputs, whose last flops
# would otherwise lose hold on their own scan data.
proc output_register_clock_pins {skipped_patterns} {
  set block [ord::get_db_block]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set skipped 0
    foreach pattern $skipped_patterns {
      if {[string match $pattern [$bterm getName]]} { set skipped 1 }
    }
    if {$skipped} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
          set input [[$inst findITerm A] getNet]
          if {$input ne "NULL"} { lappend nets $input }
        } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
          lappend pins "[$inst getName]/CLK"
        }
      }
    }
  }
  lsort -unique $pins
}

# Ask the tree to clock pins apart from the registers
# Each pin gets a latency (negative for an early pin), which the tree builder turns into skew and
# then removes.
proc set_clock_offset {pins offset} {
  if {![llength $pins] || $offset == 0} return
  set_clock_latency $offset [lmap name $pins { sta::find_pin $name }]
  puts [format "early clock: %d pins asked %+.3f ns from the registers" [llength $pins] $offset]
}

# Report how far the pins lead the registers of their own clock
proc report_early_pins {label pins} {
  global corner
  if {![llength $pins]} return
  set leads {}
  foreach name $pins {
    set clock [get_name [lindex [get_property [sta::find_pin $name] clocks] 0]]
    if {![dict exists $leads $clock]} {
      dict set leads $clock {}
      dict set means $clock [mean_clock_arrival $clock $corner]
    }
    dict lappend leads $clock [expr {[dict get $means $clock] - [rise_arrival $name $clock]}]
  }
  dict for {clock values} $leads {
    puts [format "early clock: %s on %s, %d pins lead the registers by %.3f to %.3f ns" $label $clock \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
