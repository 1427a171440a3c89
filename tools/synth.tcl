# Synthesis script

set top $::env(DESIGN_TOP)
set out $::env(LEVEL_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the slow corner
# The standard cells come first because the first library sets the time unit.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Bar cells
# Single-drive buffers and delay cells are banned by the late kit, and the rest are fill, probes or
# gates without a test enable.
set_dont_use {sg13g2_buf_1 sg13g2_dlygate4sd* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*}

# Keep every register of the RTL
# The layout's equivalence and structure checks pair registers by name with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart for the unit table
# Only the unit table's own build sets KEEP_UNITS. Logic is optimized across the borders of the
# units with registers and then grouped into them, so that the units add up to nearly the flat
# build. Units without registers would vanish that way and are kept by name, with their borders.
if {[info exists ::env(KEEP_UNITS)]} {
  set_keep_hierarchy -all -across
  set_keep_hierarchy $::env(KEEP_UNITS)
}

# Read the design
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]
foreach module $blackboxes {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesize for area
# High effort aimed at area gave the lane 1.4% less standard-cell area than the default build, and
# the estimate still meets the clock. Maximum effort gained nothing more.
set_thread_count $::env(THREADS)
synthesize -effort high -goal area

# Write the netlist and reports
write_netlist $out/synth.v
report_results
report_cell_usage -flat
report_design_area
report_wns
report_tns
