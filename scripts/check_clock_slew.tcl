# Clock tree slew check

set level $::env(LEVEL)
set build $::env(LEVEL_DIR)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
source flow/setup.tcl
source flow/extraction.tcl

# Pick the mode's SDC, named as the functional one with the mode in place of func
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
} else {
  set sdc [string map [list _func.sdc _$mode.sdc] $sdc]
}
if {![file exists $sdc]} {
  error "clock slew: no SDC $sdc for mode $mode"
}
load_stage $stage
load_timing 1
puts "clock slew: $level, $build/$stage.odb, mode $mode ($sdc), corners $corners"

set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "clock slew: ok   $text"
  } else {
    puts "clock slew: FAIL $text"
    incr failures
  }
}

# Extract the routed wires as sign-off does
time_corners $build/check_clock_slew_$mode [lef_layers $tech_lef] $corners

# Slew limits on clock paths that the SDC sets
# Only set_max_transition -clock_path counts. A limit without a clock list holds for every clock.
set limits {}
set handle [open $sdc]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s*set_max_transition\s+([0-9.eE+-]+)\s+(.*)$} $line -> value rest]} continue
  if {[string first -clock_path $rest] < 0} continue
  set names {}
  if {[regexp {get_clocks\s+\{?([^\]\}]+)} $rest -> listed]} {
    set names [string trim $listed]
  }
  if {![llength $names]} {
    set names [lmap clock [all_clocks] { get_name $clock }]
  }
  foreach name $names {
    if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
      dict set limits $name $value
    }
  }
}
close $handle

# Walk every clock tree from its port
# Each net's load pins are tree pins: the inputs of buffers, inverters and clock gates, and the
# clock pins of registers and blocks.
set block [ord::get_db_block]
set tree_pins {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach source [get_full_name [get_property $clock sources]] {
    set bterm [$block findBTerm $source]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    set nets [list [$bterm getNet]]
    set visited {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $visited [$net getName]]} continue
      dict set visited [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        dict lappend tree_pins $name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
          }
        }
      }
    }
  }
}
if {![dict size $tree_pins]} {
  verdict 0 "no clock tree pins found"
}

# Worst slew of a pin at one corner, over rise and fall
proc pin_slew {pin corner} {
  with_output_to_variable text { report_slews -corner $corner -digits 4 $pin }
  set values {}
  foreach {all value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
    lappend values $value
  }
  if {![llength $values]} { return "" }
  tcl::mathfunc::max {*}$values
}

# Judge each clock at each corner
dict for {clock names} $tree_pins {
  set pins [lsort -unique $names]
  foreach corner $corners {
    set worst 0.0
    set worst_pin ""
    set missing {}
    set over 0
    set limit [expr {[dict exists $limits $clock] ? [dict get $limits $clock] : ""}]
    foreach name $pins {
      set slew [pin_slew [sta::find_pin $name] $corner]
      if {$slew eq ""} {
        lappend missing $name
        continue
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
      if {$limit ne "" && $slew > $limit} { incr over }
    }
    set text [format "%s %s at %s: %d tree pins, worst slew %.0f ps at %s" $clock $mode $corner \
      [llength $pins] [expr {1000 * $worst}] $worst_pin]
    if {[llength $missing]} {
      verdict 0 "$text, [llength $missing] pins without a slew, such as [lindex $missing 0]"
    } elseif {$limit eq ""} {
      puts "clock slew: --   $text (no set_max_transition -clock_path in the SDC)"
    } else {
      verdict [expr {$over == 0}] [format "%s, %d over the SDC's %.0f ps" $text $over [expr {1000 * $limit}]]
    }
  }
}

# Verdict
if {$failures} {
  error "clock slew: $failures failures"
}
puts "clock slew: passed"
