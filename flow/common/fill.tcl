# Fill of a routed level

read_db $::env(BUILD_DIR)/09_route.odb
file mkdir $::env(BUILD_DIR)/reports

# Fill cells
# Plain fill only: the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Rules and connections
detailed_route -check_only -output_drc $::env(BUILD_DIR)/reports/10_fill_drc.rpt
check_antennas -report_file $::env(BUILD_DIR)/reports/10_fill_antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD_DIR)/10_fill.odb
write_def $::env(BUILD_DIR)/10_fill.def
