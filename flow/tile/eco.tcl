# Rotation tile ECO round on the routed and filled database

read_db $::env(BUILD_DIR)/10_fill.odb
source flow/common/kit.tcl
source flow/common/constraints.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)

set block [ord::get_db_block]
file mkdir $::env(BUILD_DIR)/reports

# Wires as routed
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules -for_timing

# Each net's pins, with their cells, places and orientations
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set found {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend found [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $found]
  }
  return $pins
}

remove_fillers
set before [net_pins $block]

# Repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement

# Rerouting
# The router keeps wires that it finds in the database, so every net whose
# pins changed, or whose cells moved or were resized, loses its wires first.
set rerouted 0
dict for {name pins} [net_pins $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "nets routed again: $rerouted"
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal4 \
  -output_drc $::env(BUILD_DIR)/reports/11_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(BUILD_DIR)/reports/11_eco_antenna.rpt

# Fill again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $::env(BUILD_DIR)/11_eco.odb
write_def $::env(BUILD_DIR)/11_eco.def

# Timing
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules -for_timing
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
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $::env(BUILD_DIR)/reports/11_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $::env(BUILD_DIR)/reports/11_eco_hold.rpt
