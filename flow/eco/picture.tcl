# Picture of a metal change: the changed layout with the nets that the change
# rewired highlighted, over the area that they span

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set file [open $::env(NETS)]
set names [split [string trim [read $file]] "\n"]
close $file

# Highlighted nets and the box around them
set box {}
set found 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  incr found
  select -type Net -name $name -highlight 0
  foreach iterm [$net getITerms] {
    set inst_box [[$iterm getInst] getBBox]
    set corners [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
    if {$box eq ""} {
      set box $corners
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
        [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
    }
  }
}
if {$found == 0} {
  puts stderr "none of the nets in $::env(NETS) is in $::env(DEF)"
  exit 1
}
set margin [ord::microns_to_dbu 20]
set area [lmap value $box offset [list -$margin -$margin $margin $margin] {ord::dbu_to_microns [expr {$value + $offset}]}]
puts "nets highlighted: $found, area $area um"

save_image -width 300 -area $area \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/Via1 false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Clock false} \
  $::env(IMAGE)
exit
