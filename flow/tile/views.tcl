# Routed rotation tile views for the top, one corner a session

read_db $::env(BUILD_DIR)/final.odb
foreach lib $::env(LIBS) {
  read_liberty $lib
}
source $::env(KIT_DIR)/setRC.tcl
source flow/common/constraints.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)

# Parasitics of this corner's wires
source flow/common/corner_wires.tcl
set corner $::env(CORNER)
set spef $::env(VIEW_DIR)/rotation_tile_$corner.spef
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $spef
scale_spef_capacitance $spef $corner
read_spef $spef

write_timing_model -library_name rotation_tile_$corner $::env(VIEW_DIR)/rotation_tile_$corner.lib
report_worst_slack -max
report_worst_slack -min

# The outline, pins, netlist and constraints do not depend on the corner
# Metal5 holds only the supply straps, which are pins, so its obstruction
# over the whole tile is dropped and the top may route between the straps.
if {$corner eq "slow"} {
  set lef $::env(VIEW_DIR)/rotation_tile.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set obstruction 0
  set metal5 0
  foreach line $lines {
    switch -- [lindex $line 0] {
      OBS {set obstruction 1}
      END {set obstruction 0; set metal5 0}
      LAYER {set metal5 [expr {$obstruction && [lindex $line 1] eq "Metal5"}]}
    }
    if {!$metal5} {
      lappend kept $line
    }
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept "\n"]
  close $file

  # Antenna figures of the pins, from this database and the cells' LEF
  source scripts/lef_antenna.tcl
  add_antenna_figures $lef $::env(ANTENNA_LEFS)

  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
    $::env(VIEW_DIR)/rotation_tile.v
  write_sdc $::env(VIEW_DIR)/rotation_tile.sdc
}
