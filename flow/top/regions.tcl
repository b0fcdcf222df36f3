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

# Input side
# The pixel input, the rest of the centering logic and the block buffers'
# wrappers stand in a strip along the buffers' east faces, where their pins
# are, over the whole height of the core, and in the gap between the two
# buffers behind the pixel pins.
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
# in the column between the input strip and the array, and in the band north
# of the array west of the keep-out. The latency monitor joins them: it reads
# six wires of the direction bus at the middle of the array but feeds only
# the register port, and left at the middle its cells take tracks in the
# crossing of the channels, the top's most crowded place. Left free, the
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

# Split of the west
# The input strip of width S runs the core's height Hc from the buffers'
# halo at x0; the column takes the rest up to the channel west of the tiles
# (width X1, height Ha from the core's foot to the array's top) and the band
# north of the array up to the keep-out (width X2, height Hb). With the gap
# between the buffers, of area G, S is set where both are filled alike:
# input area / (S Hc + G) = column area / ((X1 - S) Ha + (X2 - S) Hb).
set input_area 0.0
foreach inst $input_cells {
  set input_area [expr {$input_area + [placed_area $inst]}]
}
set column_area 0.0
foreach inst $column_cells {
  set column_area [expr {$column_area + [placed_area $inst]}]
}
set strip_left [expr {$block_right + $halo}]
set column_right [expr {$west_x - $halo}]
set core_top [expr {$height - $margin}]
set gap_box [list $margin [expr {$lower_block_y + $block_buffer_width + $halo}] $strip_left [expr {$upper_block_y - $halo}]]
lassign $gap_box x0 y0 x1 y1
set gap_area [expr {($x1 - $x0) * ($y1 - $y0)}]
set core_height [expr {$core_top - $margin}]
set column_height [expr {$array_top - $margin}]
set band_height [expr {$core_top - $array_top}]
set column_width [expr {$column_right - $strip_left}]
set band_width [expr {0.4 * $width - $strip_left}]
set strip_width [expr {($input_area * ($column_width * $column_height + $band_width * $band_height) - \
  $column_area * $gap_area) / ($core_height * ($input_area + $column_area))}]
set strip_right [snap_up [expr {$strip_left + $strip_width}] $site_width]

set input [odb::dbRegion_create $block input_side]
$input setRegionType INCLUSIVE
foreach box [list [list $strip_left $margin $strip_right $core_top] $gap_box] {
  odb::dbBox_create $input {*}[lmap value $box {ord::microns_to_dbu $value}]
}
set input_group [odb::dbGroup_create $input input_side]
foreach inst $input_cells {
  $input_group addInst $inst
}

set column [odb::dbRegion_create $block west_column]
$column setRegionType INCLUSIVE
foreach box [list [list $strip_right $margin $column_right $array_top] \
    [list $strip_right $array_top [expr {0.4 * $width}] $core_top]] {
  odb::dbBox_create $column {*}[lmap value $box {ord::microns_to_dbu $value}]
}
set column_group [odb::dbGroup_create $column west_column]
foreach inst $column_cells {
  $column_group addInst $inst
}

# Fill of each
set input_fill [expr {100.0 * $input_area / (($strip_right - $strip_left) * $core_height + $gap_area)}]
set column_fill [expr {100.0 * $column_area / (($column_right - $strip_right) * $column_height + \
  (0.4 * $width - $strip_right) * $band_height)}]
puts [format "input side: %d cells, %.0f um2, strip %.2f to %.2f um, %.0f%% full; west column: %d cells, %.0f um2, %.0f%% full" \
  [llength $input_cells] $input_area $strip_left $strip_right $input_fill [llength $column_cells] $column_area $column_fill]

# Sample bus registers
# The sample bus leaves from registers in the channel west of the tiles,
# level with the channel between them, so that it runs east along that
# channel to the tiles' sample pins at the middle of the array and west to
# the projector.
set bus_area 0.0
foreach inst $bus_registers {
  set bus_area [expr {$bus_area + [placed_area $inst]}]
}
set bus_height [snap_up [expr {$bus_area / 0.5 / ($west_x - $column_right)}] $row_height]
set bus_middle [expr {$south_y + $tile_side + $channel / 2}]
set bus [odb::dbRegion_create $block sample_bus]
$bus setRegionType INCLUSIVE
odb::dbBox_create $bus {*}[lmap value [list $column_right [expr {$bus_middle - $bus_height / 2}] $west_x \
  [expr {$bus_middle + $bus_height / 2}]] {ord::microns_to_dbu $value}]
set bus_group [odb::dbGroup_create $bus sample_bus]
foreach inst $bus_registers {
  $bus_group addInst $inst
}
puts "sample bus: [llength $bus_registers] registers"

# Crossing of the channels
# The pins of all four tiles lie along the edges that meet here, and the
# wires to them need every track of the crossing. It holds no cells; the
# drain arbiter stands north of it and the direction OR beside it. The
# blockage reaches two global-route cells (14.4 um) into the channel to the
# north, whose mouth every upright wire from the crossing passes. With the
# arbiter's cells packed up to the crossing, six to ten edges there
# overflow.
set crossing [list [expr {$west_x + $tile_side}] [expr {$south_y + $tile_side}] $east_x [expr {$north_y + 14.4}]]
odb::dbBlockage_create $block {*}[lmap value $crossing {ord::microns_to_dbu $value}]

# Drain path
# The drain arbiter and its entry register stay in the channel between the
# northern tiles, which leads to the drain buffers, beyond the quarter of
# the channel next to the crossing: along that quarter the northern tiles
# have their pins, whose wires need the channel's upright tracks. Left free,
# the placer strings them east along the channel between the eastern tiles,
# whose tracks the tiles' pins at the crossing need. The registers are found
# by name and their logic as the logic in front of their data pins.
set drain_path_box [list [expr {$west_x + $tile_side}] $north_y $east_x $array_top]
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

# Drain buffers' write side
# The rest of the factor drain, its write data registers and the logic of
# the drain buffers' pins, stays beside the drain buffers: in the corridor
# under the lower one, from the keep-out to the output side, and in the strip
# between the two, which the upper one's pins face. Left free, the placer puts
# the write data registers in the channel between the southern tiles, below
# the crossing, and every write data wire then crosses it twice.
set drain_write_boxes [list \
  [list [expr {0.6 * $width}] $array_top [expr {$drain_x + $drain_buffer_width + $halo}] [expr {$lower_y - $halo}]] \
  [list $drain_x [expr {$lower_y + $drain_buffer_height + $halo}] [expr {$drain_x + $drain_buffer_width}] \
    [expr {$upper_y - $halo}]]]
set drain_write [odb::dbRegion_create $block drain_write]
$drain_write setRegionType INCLUSIVE
foreach box $drain_write_boxes {
  odb::dbBox_create $drain_write {*}[lmap value $box {ord::microns_to_dbu $value}]
}
set drain_write_group [odb::dbGroup_create $drain_write drain_write]
set drain_write_cells 0
foreach inst [$block getInsts] {
  if {[string match u_factor_drain.* [$inst getName]] && [$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
    $drain_write_group addInst $inst
    incr drain_write_cells
  }
}
puts "drain write side: $drain_write_cells cells"

# Output side
# The score FIFO sits east of the drain buffers, next to the score pins, and
# the projector's scores run east along the corridor to it. Left free, the
# placer strings it along the channel between the western tiles, half way
# between the projector and the pins, and that channel overflows.
set output_boxes [list [list [expr {$drain_x + $drain_buffer_width + $halo}] $array_top [expr {$width - $margin}] [expr {$height - $margin}]]]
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
