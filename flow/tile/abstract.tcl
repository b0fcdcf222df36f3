# Rotation tile views for the top, one corner a session

read_db $::env(BUILD_DIR)/$::env(VIEW_SOURCE).odb
foreach lib $::env(LIBS) {
  read_liberty $lib
}
source $::env(KIT_DIR)/setRC.tcl
source flow/common/constraints.tcl
read_constraints $::env(SDC)

estimate_parasitics -global_routing
write_timing_model -library_name rotation_tile_$::env(CORNER) \
  $::env(VIEW_DIR)/rotation_tile_$::env(CORNER).lib

# The outline, pins and blockages do not depend on the corner
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/rotation_tile.lef
}
