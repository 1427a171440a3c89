# Scan replacement stage

source flow/setup.tcl
load_stage floorplan

# Replace every flip-flop by its scan twin
# This runs before the power grid because the kit's scan flops cannot be swapped in once the grid
# exists. The flop keeps its name and its fence, and its scan data input stays open until stitching.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![dict exists $scan_twins [$old_master getName]]} continue
  set new_master [$db findMaster [dict get $scan_twins [$old_master getName]]]
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $new_master $name]
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  dict for {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flip-flops replaced by scan twins"

# Flops left without a twin
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(df|dlh|dll)} $master]} {
    puts "scan: no scan twin for [$inst getName] ($master)"
    incr plain
  }
}
if {$plain > 0} {
  error "scan: $plain storage cells have no scan twin"
}

save_stage scan
