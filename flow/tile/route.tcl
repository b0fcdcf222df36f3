# Rotation tile routing: global routes with repair, then detailed routes

if {$::env(ROUTE_STEP) eq "global"} {
  read_db $::env(BUILD_DIR)/07_cts.odb
} else {
  read_db $::env(BUILD_DIR)/08_global.odb
}
source flow/common/kit.tcl
source flow/common/constraints.tcl
source flow/common/stages.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)

set block [ord::get_db_block]
file mkdir $::env(BUILD_DIR)/reports

if {$::env(ROUTE_STEP) eq "global"} {
  # Diodes at the inputs
  # The tile's abstract carries no antenna figures, so the top can't see how
  # much of its own metal reaches a gate inside the tile. A diode on every
  # input, placed next to its pin, protects those gates whatever the top
  # routes to them. A bus bit's brackets stay out of the diode's name, where
  # the parasitics file would escape them and the timer then miss its pin.
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set core [$block getCoreArea]
  set diodes 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
    set diode [odb::dbInst_create $block $diode_master "[string map {\[ _ \] {}} [$bterm getName]]_diode"]
    [$diode findITerm A] connect [$bterm getNet]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
  }
  puts "input diodes: $diodes"
  detailed_placement
  global_connect

  # Layers
  # Metal1 holds the cells' pins and rails and Metal5 the grid, so signals
  # and the clock route on Metal2 to Metal4. Metal2 keeps a third of its
  # tracks, where the cells' pins crowd it. With no signals on Metal5, Metal3
  # keeps most of its tracks too.
  set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.15
  set_global_routing_layer_adjustment Metal4 0.15
  global_route -verbose -congestion_report_file $::env(BUILD_DIR)/reports/08_global_congestion.rpt

  # Repair on the routes
  repair_routed 08_global 0.1
} else {
  # Detailed routes
  route_details 09_route Metal4
  check_placement -verbose
  write_stage 09_route
  extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules -for_timing
}

# Timing
report_stage [expr {$::env(ROUTE_STEP) eq "global" ? "08_global" : "09_route"}]
