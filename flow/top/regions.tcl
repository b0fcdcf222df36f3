# Placement regions, sourced by the floorplan

# The logic in front of some pins, back to the first registers, macros or
# ports on the way.
proc fan_in {iterms} {
  set gates [dict create]
  set seen [dict create]
  set queue $iterms
  while {[llength $queue]} {
    set queue [lassign $queue iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {![$driver isOutputSignal] || [$master isBlock] || [$master isSequential] || [dict exists $gates $inst]} {
        continue
      }
      dict set gates $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend queue $input
        }
      }
    }
  }
  dict keys $gates
}

# West column
# The projector and the register port with its eigenvector registers stay
# in the column west of the array. Left free, the placer strings the
# projector's 7,000 cells along the channel between the northern tiles, half
# way to the score FIFO, and the channel overflows. The registers are found
# by name, and their logic by the module path in its names or else as the
# logic in front of their data pins.
set column_box [list $margin $margin [expr {$west_x - $halo}] $array_top]
set column [odb::dbRegion_create $block west_column]
$column setRegionType INCLUSIVE
odb::dbBox_create $column {*}[lmap value $column_box {ord::microns_to_dbu $value}]
set column_group [odb::dbGroup_create $column west_column]
set members [dict create]
set data_pins {}
foreach inst [$block getInsts] {
  if {![string match u_projector.* [$inst getName]] && ![string match u_register_port.* [$inst getName]]} {
    continue
  }
  dict set members $inst 1
  if {[[$inst getMaster] isSequential] && [$inst findITerm D] ne "NULL"} {
    lappend data_pins [$inst findITerm D]
  }
}
if {![dict size $members]} {
  error "no projector or register port cells for the west column"
}
foreach gate [fan_in $data_pins] {
  dict set members $gate 1
}
foreach inst [dict keys $members] {
  $column_group addInst $inst
}
puts "west column: [dict size $members] cells"
