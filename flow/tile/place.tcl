# Rotation tile placement

read_db $::env(BUILD_DIR)/04_stitch.odb
source flow/common/kit.tcl
source flow/common/constraints.tcl
read_constraints $::env(SDC)

set block [ord::get_db_block]
file mkdir $::env(BUILD_DIR)/reports

# Buffers
# Synthesis buffered its nets before anything had a place; placement buffers
# them again by distance. Every port gets a buffer of its own.
remove_buffers
buffer_ports

# Global placement
# The target density keeps a tenth of the rows free above what the cells
# take now, for the clock tree and repair buffers to come.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set density [expr {$cell_area / $row_area + 0.10}]
global_placement -timing_driven -density $density

# Repair
estimate_parasitics -placement
repair_design

# Legal placement
detailed_placement
check_placement -verbose

# Supply pins
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# Unconstrained endpoints
set report_file $::env(BUILD_DIR)/reports/05_place_check_setup.rpt
check_setup -verbose > $report_file
set report [open $report_file]
set findings [string trim [read $report]]
close $report
if {$findings ne ""} {
  error "the constraints leave paths or ports open:\n$findings"
}

write_db $::env(BUILD_DIR)/05_place.odb
write_def $::env(BUILD_DIR)/05_place.def
write_verilog $::env(BUILD_DIR)/05_place.v

# Timing
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $::env(BUILD_DIR)/reports/05_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(BUILD_DIR)/reports/05_place_hold.rpt
