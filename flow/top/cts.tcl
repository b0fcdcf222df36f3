# Top level clock tree and timing repair

read_db $::env(BUILD_DIR)/06_groute.odb
source flow/common/kit.tcl
source flow/common/corner_wires.tcl
set_corner_wire_estimates $::env(KIT_DIR)/setRC.tcl
source flow/common/constraints.tcl
source flow/common/stages.tcl
read_constraints $::env(SDC)

file mkdir $::env(BUILD_DIR)/reports

# Clock trees
# clk reaches the tiles' clock pins, the four SRAMs and the top's own flops
# and clock gates, reg_clk the few flops of the register port. A tile's model
# gives the latency of its own tree (1.3 to 1.5 ns at the slow corner), and
# the tree builder drives the tiles' pins that much earlier than the top's
# registers, so that both ends of a path between a tile and the top see the
# same clock. The kit's fanout limit of 8 holds on clock nets too, and
# without a skew bound the builder trades skew for setup slack, which costs
# hold buffers at the fast corner.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.2 -max_slew 0.18

# Clock port buffers
# Each clock port drives its tree through a buffer of its own. Sign-off
# wants one at every port that switches, and the builder gives reg_clk,
# whose 8 flops stand near its pin, no tree at all.
foreach port {clk reg_clk} {
  insert_buffer -net $port -buffer_cell sg13g2_buf_8 -buffer_name ${port}_port -net_name ${port}_port
}
detailed_placement

# Port budgets against the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)

# Repair at both corners
# The slow corner's hold into the SRAMs (about 1 ns) is the largest. A margin
# of 0.1 ns is kept for the routed wires and the extraction at sign-off.
repair_placed 0.1

write_stage 07_cts

# Timing and limits
estimate_parasitics -placement
report_stage 07_cts
stop_on_fanout 07_cts
report_clock_skew
