# Top level power grid

read_db $::env(BUILD_DIR)/02_scan.odb

# Supply nets
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) both run from VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails in the top's own rows and TopMetal1 straps over the whole die,
# which are the level's supply pins. The keep-out's obstructions cut the
# straps. TopMetal2 stays empty for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -min_width_layers {Metal2 Metal3 Metal4 Metal5}

# SRAMs
# Their supply pins run upright on Metal4, so Metal5 straps cross them and
# carry the supply up to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Tiles
# A tile's supply pins are its Metal5 straps, joined where the TopMetal1
# straps cross them.
define_pdn_grid -name tile -macro -cells {rotation_tile}
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(BUILD_DIR)/03_pdn.odb
write_def $::env(BUILD_DIR)/03_pdn.def
