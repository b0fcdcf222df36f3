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
  }
  if {[string match spare_* $name]} {
    return "spare cells"
  }
  switch -glob -- $master {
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
set cell_area 0.0
set spare_area 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set kind [cause $inst]
  dict incr counts $kind
  if {$kind ni {fill macros}} {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {$kind eq "spare cells"} {
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
set placed 0
foreach kind {"synthesized logic" "timing, slew and fanout repair" "tie cells" "hold buffers" \
    "clock tree buffers and inverters" "port buffers" "antenna diodes" "scan lockup latch" "spare cells"} {
  set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  puts [format "%-34s %7d" $kind $count]
  incr placed $count
  dict unset counts $kind
}
puts [format "%-34s %7d" "placed cells" $placed]

# Utilization of the rows, spares counted
# Rows under macros are not made, so the rows' area is what cells can take.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
puts [format "%-34s %7.0f um2 (spare cells %.0f um2)" "standard cell area" $cell_area $spare_area]
puts [format "%-34s %7.1f%% of %.0f um2 of rows" "utilization" [expr {100.0 * $cell_area / $row_area}] $row_area]
foreach kind {fill macros} {
  if {[dict exists $counts $kind]} {
    puts [format "%-34s %7d (not counted)" $kind [dict get $counts $kind]]
    dict unset counts $kind
  }
}
if {[dict size $counts]} {
  error "cells of no known cause: $counts"
}
