# Top level routing: global routes with repair, then detailed routes

if {$::env(ROUTE_STEP) eq "global"} {
  read_db $::env(BUILD_DIR)/07_cts.odb
} else {
  read_db $::env(BUILD_DIR)/08_global.odb
}
source flow/common/kit.tcl
source flow/common/corner_wires.tcl
set_corner_wire_estimates $::env(KIT_DIR)/setRC.tcl
source flow/common/constraints.tcl
source flow/common/stages.tcl

read_constraints_after_tree $::env(SDC)

set block [ord::get_db_block]
file mkdir $::env(BUILD_DIR)/reports

if {$::env(ROUTE_STEP) eq "global"} {
  # Diodes at the gates that the tiles drive
  # The tile's abstract carries no antenna figures, so the router can't see
  # how much of the tile's own metal hangs on a net that it drives. A diode
  # beside every gate on such a net protects it whatever the tile holds.
  # The tile has diodes at its own inputs already. A diode's name leaves out
  # brackets, which the parasitics file would escape.
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes 0
  foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "rotation_tile"} {
      continue
    }
    foreach output [$tile getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {![$load isInputSignal] || [[$gate getMaster] isBlock]} {
          continue
        }
        set name [string map {\[ _ \] {}} "[$gate getName]_[[$load getMTerm] getName]_diode"]
        set diode [odb::dbInst_create $block $diode_master $name]
        [$diode findITerm A] connect $net
        lassign [$gate getLocation] x y
        $diode setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
        $diode setPlacementStatus PLACED
        incr diodes
      }
    }
  }
  puts "diodes at gates driven by the tiles: $diodes"
  detailed_placement
  global_connect

  # Layers
  # As at the global route stage: Metal2 to Metal5, every layer keeping 85%
  # of its tracks. TopMetal1 holds the grid and TopMetal2 stays empty.
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2-Metal5 0.15
  global_route -verbose -congestion_report_file $::env(BUILD_DIR)/reports/08_global_congestion.rpt

  # Repair on the routes
  # Extracted, the routed wires took 0.08 ns off a hold margin of 0.1 ns at
  # the SRAMs' data inputs, so hold keeps 0.15 ns here.
  repair_routed 08_global 0.15
} else {
  # Detailed routes
  route_details 09_route Metal5
  check_placement -verbose
  write_stage 09_route
  read_corner_parasitics $::env(KIT_DIR)/rcx_patterns.rules $::env(BUILD_DIR)/09_route.spef
}

# Timing
report_stage [expr {$::env(ROUTE_STEP) eq "global" ? "08_global" : "09_route"}]
