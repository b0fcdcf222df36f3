# Scan flop swap after the floorplan

read_db $::env(BUILD_DIR)/01_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

# Mux-D flops
# scan_replace crashes on this kit once the power grid is built, so the
# kit's scan twins go in by hand, ahead of the grid. Each keeps the name of
# the flop it replaces, and its scan input stays open until stitching.
source flow/common/scan_twins.tcl
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach flop [$block getInsts] {
  set master [[$flop getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    continue
  }
  set name [$flop getName]
  set group [$flop getGroup]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name.scan]
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $flop
  $twin rename $name
  incr swapped
}
puts "scan flops: $swapped"

write_db $::env(BUILD_DIR)/02_scan.odb
write_def $::env(BUILD_DIR)/02_scan.def
