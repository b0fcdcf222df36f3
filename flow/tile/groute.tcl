# Rotation tile global route

read_db $::env(BUILD_DIR)/05_spares.odb
source flow/common/kit.tcl
source flow/common/constraints.tcl
read_constraints $::env(SDC)
file mkdir $::env(BUILD_DIR)/reports

# Layers
# Metal1 holds the cells' pins and rails and Metal5 the grid, so signals and
# the clock route on Metal2 to Metal4. Metal2 keeps a third of its tracks,
# where the cells' pins crowd it; that halves the detailed route later.
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15

global_route -verbose -congestion_report_file $::env(BUILD_DIR)/reports/06_groute_congestion.rpt

write_db $::env(BUILD_DIR)/06_groute.odb
write_def $::env(BUILD_DIR)/06_groute.def
write_guides $::env(BUILD_DIR)/06_groute.guide

# Timing on the routes
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $::env(BUILD_DIR)/reports/06_groute_setup.rpt
