# Layout picture

set level $::env(LEVEL)
set build $::env(LEVEL_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/$level/settings.tcl

# Read the technology, cells and blocks, then the routed DEF
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
  if {[file exists $platform/lef/$macro.lef]} {
    read_lef $platform/lef/$macro.lef
  } else {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
}
foreach view $block_lefs {
  read_lef $view
}
read_def $build/final.def

# Draw the layout
set picture $::env(PICTURE)
file mkdir [file dirname $picture]
save_image -width $::env(PICTURE_WIDTH) $picture
puts "picture: $level written to $picture"
