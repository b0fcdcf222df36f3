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
# change of up to 8 flops and 30 gates finds all its cells within 320 um of
# any cell of the tile. Their clock gates hang behind the tile's root clock
# gate, as every data register's gate does, so that a change to such a
# register only drives a spare gate's enable.
# The scan enable tree is planned again with the spare flops and gates.
source flow/common/trees.tcl
set scan_root [unplan_tree $block scan_tree]
set root_clock [[[$block findInst u_activity.u_root.u_cell] findITerm GCLK] getNet]
insert_spares $block {
  c0 general 168.0 168.0
  c1 general 487.0 168.0
  c2 general 168.0 487.0
  c3 general 487.0 487.0
} clk $root_clock
spare_reach $block 320.0 {}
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
