# Pictures of the placed top: the placement and the global route's congestion

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $::env(DEF)

# Placement, without the supply nets that cover the cells
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PLACED_IMAGE)

# Congestion
# The layout's own router draws no pictures, so the placement is routed here
# again with the same layers and capacities as the global route stage. Gcells
# from half full up are coloured. The macros show as full, because the top
# has no tracks over them below Metal5.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.15
global_route -allow_congestion -congestion_iterations 20 -verbose
gui::set_heatmap Routing DisplayMin 50
gui::set_heatmap Routing ShowLegend 1
gui::dump_heatmap Routing $::env(CONGESTION_TABLE)

# Crossing of the channels
# The worst gcell of the channels within 120 um of the crossing's middle,
# where the pins of all four tiles meet, and the count of gcells there at 95%
# or more. Gcells that reach over a tile show as full and are left out.
set boxes [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "rotation_tile"} {
    dict set boxes [$inst getName] [$inst getBBox]
  }
}
set crossing_x0 [ord::dbu_to_microns [[dict get $boxes u_tile0] xMax]]
set crossing_x1 [ord::dbu_to_microns [[dict get $boxes u_tile1] xMin]]
set crossing_y0 [ord::dbu_to_microns [[dict get $boxes u_tile0] yMax]]
set crossing_y1 [ord::dbu_to_microns [[dict get $boxes u_tile2] yMin]]
set worst 0.0
set worst_at ""
set counted 0
set crowded 0
set table [open $::env(CONGESTION_TABLE)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line ,] x0 y0 x1 y1 value
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set vertical [expr {$x0 >= $crossing_x0 && $x1 <= $crossing_x1 && abs($y - ($crossing_y0 + $crossing_y1) / 2.0) < 120}]
  set horizontal [expr {$y0 >= $crossing_y0 && $y1 <= $crossing_y1 && abs($x - ($crossing_x0 + $crossing_x1) / 2.0) < 120}]
  if {!$vertical && !$horizontal} {
    continue
  }
  incr counted
  if {$value >= 95.0} {
    incr crowded
  }
  if {$value > $worst} {
    set worst $value
    set worst_at "($x0, $y0) to ($x1, $y1)"
  }
}
close $table
if {$worst_at eq ""} {
  error "no gcell of the congestion map lies near the crossing"
}
puts [format "crossing: worst gcell usage %.1f%% at %s um, %d of %d gcells at 95%% or more" \
  $worst $worst_at $crowded $counted]
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option [list "Heat Maps/Routing Congestion" true] \
  $::env(CONGESTION_IMAGE)
