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
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option [list "Heat Maps/Routing Congestion" true] \
  $::env(CONGESTION_IMAGE)
