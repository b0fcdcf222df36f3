# Rotation tile clock tree and timing repair

read_db $::env(BUILD_DIR)/06_groute.odb
source flow/common/kit.tcl
source flow/common/constraints.tcl
source flow/common/stages.tcl
read_constraints $::env(SDC)

file mkdir $::env(BUILD_DIR)/reports

# Clock tree
# The clock pin feeds the free-running registers and the root clock gate,
# whose output feeds the data clock gates. The tree builder buffers every one
# of these nets and balances the gated branches against the free ones. The
# kit's fanout limit of 8 holds on clock nets too, so clusters stay at 8
# sinks. Without a skew bound the builder trades skew for setup slack, which
# costs hold buffers at the fast corner.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -max_slew 0.18
detailed_placement

# Port budgets against the built tree
# The constraints place every port delay at the mean clock arrival of the
# registers, which is only known now.
set ::clock_tree_built 1
read_constraints $::env(SDC)

# Repair at both corners
# A hold margin of 0.1 ns is kept for the routed wires and the extraction at
# sign-off.
repair_placed 0.1

write_stage 07_cts

# Timing and limits
estimate_parasitics -placement
report_stage 07_cts
stop_on_fanout 07_cts
report_clock_skew
