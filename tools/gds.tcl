# GDS of a routed level

source flow/setup.tcl
load_stage final

# Layouts of the kit's cells and memories, and of the blocks
set layouts [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach macro $macro_masters {
  if {[file exists $platform/gds/$macro.gds]} {
    lappend layouts $platform/gds/$macro.gds
  } else {
    lappend layouts $kit/sg13g2_sram/gds/$macro.gds
  }
}
lappend layouts {*}$block_gds

# Merge
# The kit's memories reference bit-cell kit cells that the open kit ships empty, so those may have
# no layout.
puts "gds: merging [llength $layouts] layouts into $build/final.gds"
write_gds -tech $platform/sg13g2.lyt -layer_map $platform/sg13g2.map -cells $layouts \
  -allow_empty {RM_IHPSG13_1P_BITKIT_.*} $build/final.gds
