# Top level global route

read_db $::env(BUILD_DIR)/05_spares.odb
source flow/common/kit.tcl
source flow/common/corner_wires.tcl
set_corner_wire_estimates $::env(KIT_DIR)/setRC.tcl
source flow/common/constraints.tcl
read_constraints $::env(SDC)

# Layers
# Signals stay on Metal2 to Metal5 and TopMetal2 stays empty. Over the tiles
# only Metal5 is free, so the channels and the corridor carry the rest, and
# every layer keeps 85% of its tracks for them.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.15

# Any overflow left stops the stage. The router may end with overflow that
# it leaves to detailed routing, so its report is checked as well. A run that
# compares outlines (KEEP_OVERFLOW=1) counts the overflowed gcell edges and
# goes on to time the routes; its database is not for detailed routing.
set congestion_report $::env(BUILD_DIR)/06_groute_congestion.rpt
file delete -force $congestion_report
set keep_overflow [expr {[info exists ::env(KEEP_OVERFLOW)] && $::env(KEEP_OVERFLOW) eq "1"}]
if {$keep_overflow} {
  global_route -congestion_report_file $congestion_report -verbose -allow_congestion
} else {
  global_route -congestion_report_file $congestion_report -verbose
}
set overflowed 0
if {[file exists $congestion_report]} {
  set file [open $congestion_report]
  set overflowed [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "gcell edges over capacity: $overflowed"
if {$overflowed && !$keep_overflow} {
  error "global route leaves overflow, see $congestion_report"
}

# Slack on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end

write_db $::env(BUILD_DIR)/06_groute.odb
write_def $::env(BUILD_DIR)/06_groute.def
write_guides $::env(BUILD_DIR)/06_groute.guide
