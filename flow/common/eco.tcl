# ECO round on a routed and filled level

read_db $::env(BUILD_DIR)/10_fill.odb
source flow/common/kit.tcl
source flow/common/constraints.tcl
source flow/common/stages.tcl
read_constraints_after_tree $::env(SDC)

# Hold margin: 0.1 ns, or the level's own
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.1}]

# Each corner's wires, as sign-off scales them, where the level asks
set corner_wires [expr {[info exists ::env(CORNER_WIRES)] && $::env(CORNER_WIRES)}]
if {$corner_wires} {
  source flow/common/corner_wires.tcl
  set_corner_wire_estimates $::env(KIT_DIR)/setRC.tcl
}
proc extract_wires {spef} {
  if {$::corner_wires} {
    read_corner_parasitics $::env(KIT_DIR)/rcx_patterns.rules $spef
  } else {
    extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules -for_timing
  }
}

set block [ord::get_db_block]
file mkdir $::env(BUILD_DIR)/reports

# Wires as routed
extract_wires $::env(BUILD_DIR)/10_fill.spef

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
set_routing_layers -signal Metal2-$::env(ROUTING_TOP_LAYER) -clock Metal2-$::env(ROUTING_TOP_LAYER)
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin $hold_margin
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
route_details 11_eco $::env(ROUTING_TOP_LAYER)

# Fill again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_stage 11_eco

# Timing
extract_wires $::env(BUILD_DIR)/11_eco.spef
report_stage 11_eco
