# Top level clock tree and timing repair

read_db $::env(BUILD_DIR)/06_groute.odb
source flow/common/kit.tcl
read_liberty -corner slow $::env(TILE_LIB_SLOW)
read_liberty -corner fast $::env(TILE_LIB_FAST)
source flow/common/constraints.tcl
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
# Hold is repaired with both libraries loaded, so that the slow corner's
# hold into the SRAMs (about 1 ns) is covered as well as the fast one's. A
# margin of 0.1 ns is kept for the routed wires and the extraction at
# sign-off.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

write_db $::env(BUILD_DIR)/07_cts.odb
write_def $::env(BUILD_DIR)/07_cts.def

# Limits
# The tree builder can leave a small clock net without buffers, and the
# kit's fanout limit of 8 then fails on it; stop here rather than at sign-off.
estimate_parasitics -placement
report_check_types -max_fanout -max_slew -max_capacitance -violators \
  > $::env(BUILD_DIR)/reports/07_cts_electrical.rpt
set report [open $::env(BUILD_DIR)/reports/07_cts_electrical.rpt]
set electrical [string trim [read $report]]
close $report
if {[string match "*fanout*" $electrical]} {
  error "fanout limit broken after the tree:\n$electrical"
}

# Timing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner {slow fast} {
  puts "setup and recovery, $corner corner"
  report_check_types -scenes $corner -max_delay -recovery
  puts "hold and removal, $corner corner"
  report_check_types -scenes $corner -min_delay -removal
}
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $::env(BUILD_DIR)/reports/07_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $::env(BUILD_DIR)/reports/07_cts_hold.rpt
