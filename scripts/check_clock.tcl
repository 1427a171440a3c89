# Clock tree check

set level $::env(LEVEL)
set build $::env(LEVEL_DIR)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
if {![info exists ::env(VIEW_CORNER)]} {
  set ::env(VIEW_CORNER) typ
}
source flow/setup.tcl
source flow/extraction.tcl

# Settings of a planted fault
if {[info exists ::env(CHECK_OVERRIDES)]} {
  source $::env(CHECK_OVERRIDES)
}
source flow/early_clock.tcl
load_stage $stage
load_timing 1
puts "clock: $level, $build/$stage.odb at the $corner corner"

set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "clock: ok   $text"
  } else {
    puts "clock: FAIL $text"
    incr failures
  }
}

# Parasitics of the routed wires, else estimates
if {$stage in {route final}} {
  time_corners $build/check_clock [lef_layers $tech_lef] $corners
} else {
  estimate_parasitics -placement
}

# Latency, spread and slew at the register clock pins of each clock
# Latency is taken midway between early and late arrival, as the port budgets count it. Macros and
# clock gates are no sinks, and the port registers that the tree clocks apart on purpose are left
# out of the spread.
set apart {}
if {$input_clock_advance != 0} {
  foreach pin [port_register_clock_pins $quiet_inputs $input_logic_depth] { dict set apart [string map {\\ ""} $pin] 1 }
}
if {$output_clock_delay != 0} {
  foreach pin [output_register_clock_pins $quiet_outputs] { dict set apart [string map {\\ ""} $pin] 1 }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set latencies {}
  set worst_slew 0.0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    if {[dict exists $apart [string map {\\ ""} [get_full_name $pin]]]} continue
    lappend latencies [expr {($early + $late) / 2}]
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  if {![llength $latencies]} {
    verdict 0 "$name reaches no register"
    continue
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set spread [expr {max($high - $mean, $mean - $low)}]
  puts [format "clock: %s, %d registers on the tree, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns" \
    $name [llength $latencies] $low $high $mean [expr {$high - $low}]]
  verdict [expr {$spread <= $clock_spread_limit}] [format "%s registers within %.3f ns of the mean (limit %.3f)" \
    $name $spread $clock_spread_limit]
  verdict [expr {$worst_slew <= $clock_slew_limit}] [format "%s slowest register clock edge %.0f ps (limit %.0f)" \
    $name [expr {1000 * $worst_slew}] [expr {1000 * $clock_slew_limit}]]
}

# Fanout of the clock nets
# The tree is traced from each clock port through buffers, inverters and clock gates.
set block [ord::get_db_block]
set widest 0
set widest_net ""
set tree_cells 0
foreach clock [all_clocks] {
  foreach source [get_full_name [get_property $clock sources]] {
    set bterm [$block findBTerm $source]
    if {$bterm eq "NULL"} continue
    set nets [list [$bterm getNet]]
    set visited {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $visited [$net getName]]} continue
      dict set visited [$net getName] 1
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]} {
          incr tree_cells
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
          }
        }
      }
      if {$loads > $widest} {
        set widest $loads
        set widest_net [$net getName]
      }
    }
  }
}
verdict [expr {$widest <= 8}] "clock nets drive at most $widest loads (limit 8, $widest_net), $tree_cells cells in the trees"

# Macros clocked apart
# A macro asked to lead must lead the registers. One asked to lag is reported, since a block's pin
# still leads by the insertion delay inside it.
if {$macro_clock_advance != 0} {
  set registers [mean_clock_arrival $macro_clock $corner]
  foreach pin [macro_clock_pins $macro_clock_masters $macro_clock_pin] {
    set lead [expr {$registers - [rise_arrival $pin $macro_clock]}]
    verdict [expr {$macro_clock_advance < 0 || $lead > 0}] [format "%s leads the registers by %.3f ns" $pin $lead]
  }
}

# Verdict
if {$failures} {
  error "clock: $failures failures"
}
puts "clock: passed"
