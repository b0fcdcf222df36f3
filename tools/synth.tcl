# gatesyn script for one level; make passes the inputs in the environment

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Cells
# The technology LEF gives the wire estimate. Without it gatesyn falls back to
# the Liberty wire-load model, which doubles a large IHP block.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef {*}$::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# Design
set options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
# Module boundaries kept at the top, so that every cell name starts with its
# unit and the floorplan can group units by name
set keep_hierarchy [expr {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY)}]
if {$keep_hierarchy} {
  set_keep_hierarchy -all -across
}
read_rtl {*}$options {*}$::env(SYNTH_RTL)

# Registers as written
# Equivalence and the sign-off register check pair flops by name, so every
# register of the RTL stays, with its own polarity.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constraints
read_sdc -read_dir $::env(SDC_INCLUDE_DIR) $::env(SYNTH_SDC)

synthesize -effort high -stages $out/stages
report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_cell_usage > $out/cell_usage.rpt

# Netlist and the constraints it was made with
if {$keep_hierarchy} {
  write_netlist -flat -paths $out/synth.v
} else {
  write_netlist $out/synth.v
}
file copy -force $::env(SYNTH_SDC) $out/synth.sdc

# Cell counts
set cells [get_cells *]
set buffers [get_cells -filter "is_buffer || is_inverter"]
set flops [all_registers -cells -edge_triggered]
set latches [all_registers -cells -level_sensitive]
set clock_gates {}
foreach pin [get_pins -filter "is_clock && direction == output"] {
  set cell [$pin instance]
  if {$cell ni $flops && $cell ni $latches && $cell ni $buffers} {
    lappend clock_gates $cell
  }
}
set area 0.0
foreach cell $cells {
  set area [expr {$area + [get_property $cell area]}]
}
set report [open $out/cells.rpt w]
puts $report [format "%-34s %10d" "cells" [llength $cells]]
puts $report [format "%-34s %10d" "cells without buffers, inverters" [expr {[llength $cells] - [llength $buffers]}]]
puts $report [format "%-34s %10d" "flip-flops" [llength $flops]]
puts $report [format "%-34s %10d" "latches" [llength $latches]]
puts $report [format "%-34s %10d" "clock gates" [llength $clock_gates]]
puts $report [format "%-34s %10.1f" "cell area (um2)" $area]
close $report
