# Hand-off views of a routed level

set level $::env(LEVEL)
set build $::env(LEVEL_DIR)
set step $::env(VIEW_STEP)
set corner $::env(VIEW_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/$level/settings.tcl
source flow/extraction.tcl
set_thread_count $::env(THREADS)

# Cells from the derived kit where one is given, else from the platform and the PDK
set derived [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : ""}]
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {$derived ne ""} {
  set tech_lef $derived/sg13g2_tech.lef
  set cell_lef $derived/sg13g2_stdcell.lef
  set cell_lib $derived/sg13g2_stdcell_[dict get $cell_corners $corner].lib
} else {
  set tech_lef $platform/lef/sg13g2_tech.lef
  set cell_lef $platform/lef/sg13g2_stdcell.lef
  set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
}

# Read the technology, cells, memories and lane views
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_masters {
  if {[file exists $platform/lef/$macro.lef]} {
    read_lef $platform/lef/$macro.lef
  } else {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
}
read_liberty $cell_lib
foreach macro $macro_masters {
  read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corners $corner].lib
}
if {[llength $block_libs]} {
  set lane_views $::env(LANE_VIEWS)
  read_lef $lane_views/lut_lane.lef
  read_liberty $lane_views/lut_lane_$corner.lib
}
read_db $build/final.odb

# Read the SPEF of this corner, as the final stage or the ECO extracted it
set spef $::env(VIEW_SPEF)
set unit [spef_capacitance_unit $spef]
if {$unit eq "" || $unit != [dict get $capacitance_spread $corner]} {
  error "handoff: $spef has a capacitance unit of '$unit' pF, not the $corner corner's [dict get $capacitance_spread $corner]"
}
read_spef $spef

# Timing and layout views, from the SDC without its port drivers
# A view would count the driving cell of the clock port into every arc.
if {$step eq "abstract"} {
  set handle [open $sdc]
  set lines [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*set_driving_cell}]
  close $handle
  set view_sdc $::env(WORK_DIR)/views_$corner.sdc
  set handle [open $view_sdc w]
  puts $handle [join $lines "\n"]
  close $handle
  set ::clock_tree_built 1
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]

  puts "handoff: timing view of $design_top at the $corner corner"
  write_timing_model -library_name ${design_top}_$corner $::env(WORK_DIR)/${design_top}_$corner.lib

  # Write the layout view with the slow corner's session
  if {$corner eq "slow"} {
    set merged $::env(WORK_DIR)/${design_top}_merged.lef
    set drawn $::env(WORK_DIR)/${design_top}_drawn.lef
    write_abstract_lef -bloat_factor 1 $merged
    write_abstract_lef -bloat_factor 0 $drawn
    if {[catch {exec python3 flow/abstract_lef.py $merged $drawn $::env(WORK_DIR)/$design_top.lef --reach 10} result]} {
      puts $result
      error "handoff: the abstract of $design_top could not be combined"
    }
    puts $result
    file delete $merged $drawn
  }
  exit
}

# Read the constraints as sign-off reads them, behind the clock tree
set constraints $::env(VIEW_SDC)
set mode $::env(VIEW_MODE)
puts "handoff: $design_top, $mode mode, $corner corner, [file tail $constraints]"
set ::clock_tree_built 1

# Note the ports of each port delay, in the order of the SDC's lines
# The hand-off SDC is written line by line from these calls, so that each line keeps its ports.
set delay_calls {}
if {[info exists ::env(REFERENCE_FILE)]} {
  foreach command {set_input_delay set_output_delay} {
    rename $command handoff_$command
    proc $command {args} [string map [list COMMAND $command] {
      set names {}
      foreach object [lindex $args end] {
        if {[catch {get_full_name $object} name]} {
          set name $object
        }
        lappend names $name
      }
      lappend ::delay_calls [list COMMAND $names]
      uplevel 1 [list handoff_COMMAND {*}$args]
    }]
  }
}
read_sdc $constraints
set_propagated_clock [all_clocks]

# Record the worst slack, and that of each port's worst path
set slacks [open $::env(SLACK_FILE) w]
foreach check {max min} name {setup hold} {
  set worst [sta::worst_slack_cmd $check]
  puts "handoff: worst $name slack [format %.4f [expr {$worst * 1e9}]] ns"
  puts $slacks "worst $name [format %.6f [expr {$worst * 1e9}]]"
}
foreach check {max min} name {setup hold} {
  foreach port [all_inputs] {
    set slack [get_property $port slack_$check]
    if {$slack ne "" && $slack ne "INF"} {
      puts $slacks "port [get_full_name $port] $name [format %.6f $slack]"
    }
  }
  foreach port [all_outputs] {
    set slack [get_property $port slack_$check]
    if {$slack ne "" && $slack ne "INF"} {
      puts $slacks "port [get_full_name $port] $name [format %.6f $slack]"
    }
  }
}
close $slacks
if {![info exists ::env(REFERENCE_FILE)]} {
  exit
}

# Find the reference pin of each clock's port delays
# The timer writes the constraints as it holds them, with the reference pin resolved.
set written $::env(WORK_DIR)/${mode}_${corner}_read.sdc
write_sdc $written
set handle [open $written]
set pins {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} \
      $line -> clock pin]} {
    if {[dict exists $pins $clock] && [dict get $pins $clock] ne $pin} {
      error "handoff: $clock has port delays from two reference pins"
    }
    dict set pins $clock $pin
  }
}
close $handle
if {![dict size $pins]} {
  error "handoff: no port delay of $constraints has a reference pin"
}

# Write each reference as a time from the clock at the port
# An input's delay counts from the late clock arrival at the reference pin for setup and from the
# early one for hold. An output's counts from the capture clock at that pin, less the pessimism
# that the timer removes between it and the launching register, which is taken from each port's
# worst path.
set references [open $::env(REFERENCE_FILE) w]
dict for {clock pin} $pins {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "handoff: no rising clock arrival at $pin:\n$text"
  }
  puts "handoff: $clock counts from $pin, early $early ns, late $late ns"
  puts $references "pin $clock $pin"
  puts $references "arrival $clock $early $late"
}
foreach check {max min} name {setup hold} {
  foreach end [find_timing_paths -to [all_outputs] -path_delay $check -group_path_count 100000 -endpoint_path_count 1] {
    set clock [get_name [$end target_clk]]
    set reference [expr {([$end target_clk_delay] + [$end check_crpr]) * 1e9}]
    puts $references "output $clock $name [format %.6f $reference] [get_full_name [$end pin]]"
  }
}
set index 0
foreach call $delay_calls {
  puts $references "call $index [lindex $call 0] [join [lindex $call 1]]"
  incr index
}
close $references
