# Top level spare cells

read_db $::env(BUILD_DIR)/05_place.odb
source flow/common/kit.tcl
source flow/common/corner_wires.tcl
set_corner_wire_estimates $::env(KIT_DIR)/setRC.tcl
source flow/common/constraints.tcl
source flow/common/stages.tcl
source flow/common/spares.tcl
read_constraints $::env(SDC)

set block [ord::get_db_block]

# Channels between the tiles
# Their crossing is the most crowded place of the global route, so the
# clusters stay out of both channels.
proc channels {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rotation_tile"} {
      dict set boxes [$inst getName] [$inst getBBox]
    }
  }
  set um ord::dbu_to_microns
  set south_west [dict get $boxes u_tile0]
  set south_east [dict get $boxes u_tile1]
  set north_west [dict get $boxes u_tile2]
  list \
    [list [$um [$south_west xMax]] [$um [$south_west yMin]] [$um [$south_east xMin]] [$um [$north_west yMax]]] \
    [list [$um [$south_west xMin]] [$um [$south_west yMax]] [$um [$south_east xMax]] [$um [$north_west yMin]]]
}

# Clusters
# Two register clusters stand at the register port's read path, for a
# counter register with its share of the read multiplexer. Five general
# clusters cover the west column, the band north-west of the array, the
# corridor under the keep-out and the east side at the stream outputs.
# The column's clusters keep their places from the die's south-west corner,
# the others follow the north and east edges, the array and the keep-out.
source flow/common/trees.tcl
set scan_root [unplan_tree $block scan_tree]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set array_top [ord::dbu_to_microns [[[$block findInst u_tile2] getBBox] yMax]]
set keepout_bottom [expr {$height - $width / 5}]
insert_spares $block [list \
  c0 register 430.0 260.0 \
  c1 register 430.0 400.0 \
  c2 general 290.0 840.0 \
  c3 general 350.0 1250.0 \
  c4 general 480.0 [expr {round($height - 233.0)}] \
  c5 general [expr {round($width / 2)}] [expr {round(($array_top + $keepout_bottom) / 2)}] \
  c6 general [expr {round($width - 375.0)}] [expr {round($array_top + 150.0)}] \
] clk
spare_reach $block 500.0 [channels $block]

# The scan enable tree is planned again with the spare flops and gates.
plan_tree $block $scan_root scan_tree {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
detailed_placement
check_placement -verbose

# Supply pins
global_connect

write_stage 05_spares
write_verilog $::env(BUILD_DIR)/05_spares.v

# Timing
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
