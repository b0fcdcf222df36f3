# Rotation tile placement

read_db $::env(BUILD_DIR)/04_stitch.odb
source flow/common/kit.tcl
source flow/common/constraints.tcl
read_constraints $::env(SDC)

set block [ord::get_db_block]
file mkdir $::env(BUILD_DIR)/reports

# Buffers
# Synthesis buffered its nets before anything had a place; placement buffers
# them again by distance. Every port gets a buffer of its own, at its pin.
source flow/common/trees.tcl
remove_buffers
buffer_ports
place_port_buffers $block

# Tie cells
# Every flop without a reset has its reset pin tied high. One tie cell a pin
# now, shared by neighbours after global placement, so that repair never
# buffers a constant.
repair_tie_fanout -separation 1 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 1 sg13g2_tielo/L_LO

# Scan enable and reset kept whole until their trees are planned
set scan_root [port_buffer_output $block scan_en]
set reset_roots [reset_nets $block 64]
set tree_roots [concat [list $scan_root] $reset_roots]
foreach net $tree_roots {
  $net setDoNotTouch 1
}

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

release_port_buffers $block

# Tie cells shared
source flow/common/ties.tcl
share_ties $block sg13g2_tielo L_LO 8 60.0
share_ties $block sg13g2_tiehi L_HI 8 60.0

# Planned trees
# Scan enable reaches every flop and clock gate, the reset the flops that
# have one; both trees are built from the placed loads.
foreach net $tree_roots {
  $net setDoNotTouch 0
}
plan_tree $block $scan_root scan_tree {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set index 0
foreach net $reset_roots {
  plan_tree $block $net reset_tree_$index {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
  incr index
}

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
