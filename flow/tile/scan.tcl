# Rotation tile scan chains, stitched by location after a rough placement

read_db $::env(BUILD_DIR)/03_pdn.odb
source flow/common/kit.tcl
source flow/common/constraints.tcl
read_constraints $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]

# Rough placement
global_placement

# Chain order
# The flops are taken in strips of four rows from the north edge, where the
# scan pins are, in a serpentine, and cut into four runs of equal length.
set top [[$block getCoreArea] yMax]
set strip [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set keyed {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set band [expr {($top - [$box yMin]) / $strip}]
  lappend keyed [list $band [expr {$band % 2 ? $x : -$x}] $inst]
}
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
set chains 4
set count [llength $flops]
if {$count < $chains} {
  error "only $count scan flops for $chains chains"
}

# Stitching
# scan_in[c] feeds the first flop of chain c and each flop's Q the next one's
# scan input. The port buffer of scan_out[c], which the RTL ties low, takes
# the last flop's Q instead, and the tie cell left without loads goes.
set ties {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $previous
  }
  foreach flop [lrange $flops $first $last] {
    [$flop findITerm SCD] connect $previous
    set output [$flop findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName].scan_q"]
      $output connect $previous
    }
  }
  set buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
  set master [[$buffer getMaster] getName]
  if {![get_property [lindex [get_lib_cells */$master] 0] is_buffer]} {
    error "scan_out\[$chain\] is driven by $master, not by a buffer"
  }
  set input [$buffer getFirstInput]
  lappend ties [$input getNet]
  $input disconnect
  $input connect $previous
  puts "scan chain $chain: [expr {$last - $first + 1}] flops"
}
foreach net [lsort -unique $ties] {
  if {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
    odb::dbInst_destroy [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
  }
}

write_db $::env(BUILD_DIR)/04_stitch.odb
write_def $::env(BUILD_DIR)/04_stitch.def
