# Placed cells of a routed level by cause, fill cells and macros left out

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Causes, by cell and then by the name that the step gave it
proc cause {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -glob -- $master {
    sg13g2_fill_* -
    sg13g2_decap_* {return fill}
    sg13g2_antennanp {return "antenna diodes"}
    sg13g2_tiehi -
    sg13g2_tielo {return "tie cells"}
  }
  if {[[$inst getMaster] isBlock]} {
    return macros
  }
  switch -regexp -- $name {
    {^(clkbuf|clkload|clkinv)_} -
    {^(reg_)?clk_port[0-9]+$} {return "clock tree buffers and inverters"}
    {^hold[0-9]+$} {return "hold buffers"}
    {^(input|output)[0-9]+$} {return "port buffers"}
    {^(rebuffer|load_slew|fanout|remap|split|wire|max_length|buffer)[0-9]+$} {return "timing, slew and fanout repair"}
    {^scan_lockup$} {return "scan lockup latch"}
  }
  return "synthesized logic"
}

set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [cause $inst]
}
set placed 0
foreach kind {"synthesized logic" "timing, slew and fanout repair" "tie cells" "hold buffers" \
    "clock tree buffers and inverters" "port buffers" "antenna diodes" "scan lockup latch"} {
  set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  puts [format "%-34s %7d" $kind $count]
  incr placed $count
  dict unset counts $kind
}
puts [format "%-34s %7d" "placed cells" $placed]
foreach kind {fill macros} {
  if {[dict exists $counts $kind]} {
    puts [format "%-34s %7d (not counted)" $kind [dict get $counts $kind]]
    dict unset counts $kind
  }
}
if {[dict size $counts]} {
  error "cells of no known cause: $counts"
}
