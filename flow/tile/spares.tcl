# Rotation tile spare cells

read_db $::env(BUILD_DIR)/05_place.odb
source flow/common/kit.tcl
source flow/common/constraints.tcl
source flow/common/stages.tcl
source flow/common/spares.tcl
read_constraints $::env(SDC)

set block [ord::get_db_block]

# Clusters
# One general cluster in the middle of each quarter of the core, so that a
# change of up to 8 flops and 30 gates finds all its cells within half the
# core's side (340 um) of any cell of the tile. Their clock gates hang behind the tile's root clock
# gate, as every data register's gate does, so that a change to such a
# register only drives a spare gate's enable.
# The scan enable tree is planned again with the spare flops and gates.
source flow/common/trees.tcl
set scan_root [unplan_tree $block scan_tree]
set root_clock [[[$block findInst u_activity.u_root.u_cell] findITerm GCLK] getNet]
set core [$block getCoreArea]
set near_x [expr {round([ord::dbu_to_microns [expr {([$core xMin] * 3 + [$core xMax]) / 4}]])}]
set far_x [expr {round([ord::dbu_to_microns [expr {([$core xMin] + [$core xMax] * 3) / 4}]])}]
set near_y [expr {round([ord::dbu_to_microns [expr {([$core yMin] * 3 + [$core yMax]) / 4}]])}]
set far_y [expr {round([ord::dbu_to_microns [expr {([$core yMin] + [$core yMax] * 3) / 4}]])}]
insert_spares $block [list \
  c0 general $near_x $near_y \
  c1 general $far_x $near_y \
  c2 general $near_x $far_y \
  c3 general $far_x $far_y \
] clk $root_clock
spare_reach $block 340.0 {}
plan_tree $block $scan_root scan_tree {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
detailed_placement
check_placement -verbose

# Supply pins
global_connect

write_stage 05_spares
write_verilog $::env(BUILD_DIR)/05_spares.v

# Timing
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
