# Steps that the tile's and the top's back-end stages share

# Database and DEF of a stage
proc write_stage {stage} {
  write_db $::env(BUILD_DIR)/$stage.odb
  write_def $::env(BUILD_DIR)/$stage.def
}

# Repair at both corners on placement wires
# Hold is repaired with both libraries loaded, so that the slow corner's hold
# is covered as well as the fast one's.
proc repair_placed {hold_margin} {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin 0.05
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
}

# Repair on the global routes, then diodes on them
proc repair_routed {stage hold_margin} {
  set congestion $::env(BUILD_DIR)/reports/${stage}_congestion.rpt
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0.05
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion
  repair_antennas sg13g2_antennanp -ratio_margin 20
  check_placement -verbose
  check_antennas
  write_stage $stage
  write_guides $::env(BUILD_DIR)/$stage.guide
  estimate_parasitics -global_routing
}

# Detailed routes
# Each round of diodes reroutes their nets, so a second round runs only where
# the router's own cure left an antenna.
proc route_details {stage top_layer} {
  set reports $::env(BUILD_DIR)/reports
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer $top_layer \
    -output_drc $reports/${stage}_drc.rpt -verbose 1
  if {[check_antennas -report_file $reports/${stage}_antenna.rpt] > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer $top_layer \
      -output_drc $reports/${stage}_drc.rpt -verbose 1
    check_antennas -report_file $reports/${stage}_antenna.rpt
  }
}

# Timing at both corners, worst paths and electrical limits
proc report_stage {stage} {
  set reports $::env(BUILD_DIR)/reports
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
  report_check_types -max_fanout -max_slew -max_capacitance -violators > $reports/${stage}_electrical.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/${stage}_hold.rpt
}

# Fanout limit
# The tree builder can leave a small clock net without buffers, and the kit's
# fanout limit of 8 then fails on it; a stage stops here rather than at
# sign-off.
proc stop_on_fanout {stage} {
  set report [open $::env(BUILD_DIR)/reports/${stage}_electrical.rpt]
  set electrical [string trim [read $report]]
  close $report
  if {[string match "*fanout*" $electrical]} {
    error "fanout limit broken after $stage:\n$electrical"
  }
}
