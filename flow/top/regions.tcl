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

# Cell area once scanned
# Regions are sized before the scan swap, so a flop counts with the area of
# its scan twin.
proc placed_area {inst} {
  set master [$inst getMaster]
  if {[$master isSequential]} {
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Strip between the block buffers
# The upper buffer's pins face a strip closed by the lower buffer, the die
# edge and the keep-out, so every wire out of it must pass the lower buffer
# through the two narrow gaps at its ends. Only the upper buffer's own cells
# stay in it: the gates and ties that drive its pins alone, and the
# registers that take its read data.
set upper_buffer [$block findInst [lindex $block_buffers 0]]
set strip_cells {}
foreach iterm [$upper_buffer getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$iterm isOutputSignal]} {
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        lappend strip_cells [$load getInst]
      }
    }
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set private 1
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [$load getInst] ne $upper_buffer} {
      set private 0
    }
  }
  if {$private && ![llength [$net getBTerms]]} {
    lappend strip_cells [$driver getInst]
  }
}
set strip_cells [lsort -unique $strip_cells]
set strip_box [list $margin [expr {$lower_y + $block_buffer_height + $halo}] [expr {0.4 * $width}] [expr {$upper_y - $halo}]]
set strip [odb::dbRegion_create $block upper_buffer_strip]
$strip setRegionType INCLUSIVE
odb::dbBox_create $strip {*}[lmap value $strip_box {ord::microns_to_dbu $value}]
set strip_group [odb::dbGroup_create $strip upper_buffer_strip]
foreach inst $strip_cells {
  $strip_group addInst $inst
}
puts "upper buffer strip: [llength $strip_cells] cells"

# Input side
# The pixel input, the rest of the centering logic and the lower buffer's
# cells stay west of the keep-out, in the corridor under the lower buffer and
# in the top of the west column, next to the pixel pins. The corridor alone
# holds too little once the halos are out, and the placer then spreads this
# logic east along the corridor and down the channel between the northern
# tiles, which overflows.
set input_cells {}
set bus_registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_center_stream.smp_* $name] && [[$inst getMaster] isSequential]} {
    lappend bus_registers $inst
  } elseif {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock] && ([string match u_pixel_input.* $name] || \
      [string match u_center_stream.* $name] || [string match u_block_buffer* $name])} {
    lappend input_cells $inst
  }
}
if {![llength $input_cells]} {
  error "no pixel input or centering cells for the input side"
}

# West column
# The projector and the register port with its eigenvector registers stay
# in the column west of the array, under the input side. The latency monitor
# joins them: it reads six wires of the direction bus at the middle of the
# array but feeds only the register port, and left at the middle its cells
# take tracks in the crossing of the channels, the top's most crowded place. Left free, the
# placer strings the projector's 7,000 cells along the channel between the
# northern tiles, half way to the score FIFO, and the channel overflows. The
# registers are found by name, and their logic by the module path in its
# names or else as the logic in front of their data pins.
set members [dict create]
set data_pins {}
foreach inst [$block getInsts] {
  if {![string match u_projector.* [$inst getName]] && ![string match u_register_port.* [$inst getName]] \
      && ![string match u_latency_monitor.* [$inst getName]]} {
    continue
  }
  dict set members $inst 1
  if {[[$inst getMaster] isSequential] && [$inst findITerm D] ne "NULL"} {
    lappend data_pins [$inst findITerm D]
  }
}
if {![dict size $members]} {
  error "no projector, register port or latency monitor cells for the west column"
}
set input_members [dict create]
foreach inst $input_cells {
  dict set input_members $inst 1
}
foreach gate [fan_in $data_pins] {
  if {[$gate getGroup] eq "NULL" && ![dict exists $input_members $gate]} {
    dict set members $gate 1
  }
}
set column_cells [dict keys $members]

# Split of the column
# The input side takes the corridor west of the keep-out and the top of the
# column. The boundary between the two is set where both are filled alike,
# input area / (corridor + width x (array top - split)) = column area /
# (width x (split - margin)).
set input_area 0.0
foreach inst $input_cells {
  set input_area [expr {$input_area + [placed_area $inst]}]
}
set column_area 0.0
foreach inst $column_cells {
  set column_area [expr {$column_area + [placed_area $inst]}]
}
set column_right [expr {$west_x - $halo}]
set column_width [expr {$column_right - $margin}]
set corridor_box [list $margin $array_top [expr {0.4 * $width}] [expr {$lower_y - $halo}]]
lassign $corridor_box x0 y0 x1 y1
set corridor_area [expr {($x1 - $x0) * ($y1 - $y0)}]
set input_floor [expr {($column_area * ($corridor_area + $column_width * $array_top) + \
  $input_area * $column_width * $margin) / ($column_width * ($input_area + $column_area))}]
set input_floor [snap_down $input_floor $row_height]

set input [odb::dbRegion_create $block input_side]
$input setRegionType INCLUSIVE
foreach box [list $corridor_box [list $margin $input_floor $column_right $array_top]] {
  odb::dbBox_create $input {*}[lmap value $box {ord::microns_to_dbu $value}]
}
set input_group [odb::dbGroup_create $input input_side]
foreach inst $input_cells {
  $input_group addInst $inst
}

set column [odb::dbRegion_create $block west_column]
$column setRegionType INCLUSIVE
odb::dbBox_create $column {*}[lmap value [list $margin $margin $column_right $input_floor] {ord::microns_to_dbu $value}]
set column_group [odb::dbGroup_create $column west_column]
foreach inst $column_cells {
  $column_group addInst $inst
}

# Fill of both
set fill [expr {100.0 * ($input_area + $column_area) / ($corridor_area + $column_width * ($array_top - $margin))}]
puts [format "input side: %d cells, %.0f um2; west column: %d cells, %.0f um2; split at %.2f um, %.0f%% full" \
  [llength $input_cells] $input_area [llength $column_cells] $column_area $input_floor $fill]

# Sample bus registers
# The sample bus leaves from registers in the channel west of the tiles,
# level with the foot of the input side, so that it runs down that channel
# to the projector and along the channel between the tiles to their sample
# pins. Launched from the corridor, it would take the channel between the
# northern tiles, which the drain path needs.
set bus_area 0.0
foreach inst $bus_registers {
  set bus_area [expr {$bus_area + [placed_area $inst]}]
}
set bus_height [snap_up [expr {$bus_area / 0.5 / ($west_x - $column_right)}] $row_height]
set bus [odb::dbRegion_create $block sample_bus]
$bus setRegionType INCLUSIVE
odb::dbBox_create $bus {*}[lmap value [list $column_right $input_floor $west_x [expr {$input_floor + $bus_height}]] \
  {ord::microns_to_dbu $value}]
set bus_group [odb::dbGroup_create $bus sample_bus]
foreach inst $bus_registers {
  $bus_group addInst $inst
}
puts "sample bus: [llength $bus_registers] registers"

# Drain path
# The drain arbiter and its entry register stay in the crossing of the
# channels and in the channel between the northern tiles, which leads to the
# drain buffers. Left free, the placer strings them east along the channel
# between the eastern tiles, whose tracks the tiles' pins at the crossing
# need. The buffers' write and read logic stays free to go to the buffers.
# The registers are found by name and their logic as the logic in front of
# their data pins.
set drain_path_box [list [expr {$west_x + $tile_side}] [expr {$south_y + $tile_side}] $east_x $array_top]
set drain_path [odb::dbRegion_create $block drain_path]
$drain_path setRegionType INCLUSIVE
odb::dbBox_create $drain_path {*}[lmap value $drain_path_box {ord::microns_to_dbu $value}]
set drain_group [odb::dbGroup_create $drain_path drain_path]
set arbiter_registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isSequential] && ([string match u_factor_drain.entry_* $name] || \
      [string match u_factor_drain.*grant* $name])} {
    lappend arbiter_registers $inst
  }
}
if {![llength $arbiter_registers]} {
  error "no drain arbiter registers for the drain path"
}
set arbiter_pins [lmap inst $arbiter_registers {$inst findITerm D}]
set drain_cells [concat $arbiter_registers [lmap gate [fan_in [lsearch -all -inline -not $arbiter_pins NULL]] \
  {expr {[$gate getGroup] eq "NULL" ? $gate : [continue]}}]]
foreach inst $drain_cells {
  $drain_group addInst $inst
}
puts "drain path: [llength $drain_cells] cells"

# Output side
# The score FIFO sits east of the drain buffers, next to the score pins, and
# the projector's scores run east along the corridor to it. Left free, the
# placer strings it along the channel between the western tiles, half way
# between the projector and the pins, and that channel overflows.
set output_boxes [list [list [expr {$drain_x + $drain_buffer_width + $halo}] $array_top [expr {$width - $margin}] [expr {$height - $margin}]]]
if {$array_side eq "center"} {
  lappend output_boxes [list [expr {$east_x + $tile_side + $halo}] $margin [expr {$width - $margin}] $array_top]
}
set output [odb::dbRegion_create $block output_side]
$output setRegionType INCLUSIVE
foreach box $output_boxes {
  odb::dbBox_create $output {*}[lmap value $box {ord::microns_to_dbu $value}]
}
set output_group [odb::dbGroup_create $output output_side]
set output_cells 0
foreach inst [$block getInsts] {
  if {[string match u_score_fifo.* [$inst getName]]} {
    $output_group addInst $inst
    incr output_cells
  }
}
if {!$output_cells} {
  error "no score FIFO cells for the output side"
}
puts "output side: $output_cells cells"

# Tie cells beside their loads
# A tie cell joins the region of the one cell that it feeds, which may not
# be the region that its name points to. Ties of SRAM pins stay as they are.
foreach inst [$block getInsts] {
  set tie_pin [$inst findITerm L_HI]
  if {$tie_pin eq "NULL"} {
    set tie_pin [$inst findITerm L_LO]
  }
  if {$tie_pin eq "NULL"} {
    continue
  }
  set load [lindex [lmap iterm [[$tie_pin getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
  if {$load eq "" || [[$load getMaster] isBlock] || [$inst getGroup] eq [$load getGroup]} {
    continue
  }
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  if {[$load getGroup] ne "NULL"} {
    [$load getGroup] addInst $inst
  }
}
