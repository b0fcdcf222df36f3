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
  # Layers
  # As at the global route stage: Metal2 to Metal5, every layer keeping 85%
  # of its tracks. TopMetal1 holds the grid and TopMetal2 stays empty.
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2-Metal5 0.15
  global_route -verbose -congestion_report_file $::env(BUILD_DIR)/reports/08_global_congestion.rpt

  # Repair on the routes
  # Hold keeps the 0.05 ns of the tree stage, on each corner's wires.
  repair_routed 08_global 0.05
} else {
  # Detailed routes
  route_details 09_route Metal5

  # Memory pins reached
  # A standing memory's Metal2 pins lie sideways, against the layer's
  # direction, which global routing does not see. Every signal pin of every
  # memory must be touched by a wire or via of its net.
  set memory_pins 0
  set unreached {}
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      incr memory_pins
      set pin_box [$iterm getBBox]
      set wire [[$iterm getNet] getWire]
      set reached 0
      if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
          set box [$shape getBox]
          if {[$box xMin] <= [$pin_box xMax] && [$pin_box xMin] <= [$box xMax] && \
              [$box yMin] <= [$pin_box yMax] && [$pin_box yMin] <= [$box yMax]} {
            set reached 1
            break
          }
        }
      }
      if {!$reached} {
        lappend unreached "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  puts "memory signal pins: $memory_pins, without a wire: [llength $unreached]"
  if {[llength $unreached]} {
    error "memory pins left without a wire: [lrange $unreached 0 19]"
  }
  check_placement -verbose
  write_stage 09_route
  read_corner_parasitics $::env(KIT_DIR)/rcx_patterns.rules $::env(BUILD_DIR)/09_route.spef
}

# Timing
report_stage [expr {$::env(ROUTE_STEP) eq "global" ? "08_global" : "09_route"}]
