# Rotation tile power grid

read_db $::env(BUILD_DIR)/02_scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid
# Rails on Metal1, sparse Metal4 straps down to them, and Metal5 straps
# across, which are the tile's supply pins. The top reaches them from its
# TopMetal1 straps, so every Metal5 pair is a feed point wherever those cross.
define_pdn_grid -name core -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.6 -pitch 60.48 -offset 30.24
add_pdn_stripe -grid core -layer Metal5 -width 2.4 -pitch 30.24 -offset 15.12
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(BUILD_DIR)/03_pdn.odb
write_def $::env(BUILD_DIR)/03_pdn.def
