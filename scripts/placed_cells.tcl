# Placed cells of a routed level by cause, fill cells and macros left out

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Causes
source scripts/cell_causes.tcl
read_synthesized_names $::env(NETLIST)

set counts [dict create]
set cell_area 0.0
set spare_area 0.0
set unknown {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set kind [cell_cause $inst]
  if {$kind eq "unknown"} {
    lappend unknown [$inst getName]
    continue
  }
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
if {[llength $unknown]} {
  set shown [lrange [lsort $unknown] 0 19]
  error "[llength $unknown] cells neither in the synthesized netlist nor of a known cause:\
    [join $shown {, }][expr {[llength $unknown] > 20 ? ", ..." : ""}]"
}

set placed 0
foreach kind {"synthesized logic" "timing, slew and fanout repair" "tie cells" "hold buffers" \
    "clock tree buffers and inverters" "scan enable tree buffers" "reset tree buffers" "port buffers" \
    "antenna diodes" "scan lockup latch" "spare cells"} {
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
  error "causes left out of the table: $counts"
}
