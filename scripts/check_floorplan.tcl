# Floorplan and scan targets of a placed level

set level $::env(CHECK_LEVEL)
if {$level ni {tile top}} {
  error "CHECK_LEVEL must be tile or top, not $level"
}

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# Targets
set utilization_target 58.0
set utilization_tolerance 1.0
set channel_limit 40.0
set corridor_least 40.0
set sram_halo 40.0
set chains_per_level 4
set top_signal_layer(tile) Metal4
set top_signal_layer(top) Metal5
set supply_pin_layer(tile) Metal5
set supply_pin_layer(top) TopMetal1

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
if {$level eq "top"} {
  read_lef $::env(TILE_LEF)
}

# Starting utilization of the tile
# The scan-stitched netlist's DEF is read as text, for its rows and its
# cells' masters, since one session holds only one design. Placement starts
# by removing the buffers of synthesis, so they are not counted.
if {$level eq "tile"} {
  set file [open $::env(CHECK_START_DEF)]
  set text [read $file]
  close $file
  set libraries [[ord::get_db] getLibs]
  set row_area 0.0
  foreach {- sites across up} [regexp -all -inline -line {^\s*ROW\s+\S+\s+(\S+)\s+\S+\s+\S+\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)} $text] {
    foreach library $libraries {
      set site [$library findSite $sites]
      if {$site ne "NULL"} {
        set row_area [expr {$row_area + double($across) * $up * [$site getWidth] * [$site getHeight]}]
        break
      }
    }
  }
  set components [string range $text [string first "\nCOMPONENTS" $text] [string first "\nEND COMPONENTS" $text]]
  set cell_area 0.0
  set flops 0
  set scan_flops 0
  foreach {- name} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} $components] {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "no LEF for the cell $name in $::env(CHECK_START_DEF)"
    }
    if {[$master getType] ne "CORE" || [string match sg13g2_buf_* $name]} {
      continue
    }
    if {[string match sg13g2_*df* $name]} {
      incr flops
      if {[string match sg13g2_sdf* $name]} {
        incr scan_flops
      }
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  regexp {DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> x0 y0 x1 y1
  set utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
  verdict "scan flops at the start" [expr {$flops > 0 && $scan_flops == $flops}] "$scan_flops of $flops flops are scan flops"
  verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.2f%% of the rows at the start of placement, target %.0f%% +- %.0f" $utilization $utilization_target $utilization_tolerance]
  verdict square [expr {$x1 - $x0 == $y1 - $y0}] "die [expr {$x1 - $x0}] x [expr {$y1 - $y0}] database units"
}

read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
proc um {dbu} {
  format %.2f [ord::dbu_to_microns $dbu]
}
proc inside {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

# The edge of the die that a pin lies on
proc die_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return none
}

# Pins by side
proc check_side {patterns side} {
  set wrong {}
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr count
        if {[die_edge $bterm] ne $side} {
          lappend wrong "$name ([die_edge $bterm])"
        }
        break
      }
    }
  }
  verdict "pins $side" [expr {$count > 0 && ![llength $wrong]}] \
    "$count pins of [join $patterns {, }][expr {[llength $wrong] ? ", off side: [lrange $wrong 0 9]" : ""}]"
}

# Scan chains
# A chain is followed from its scan_in port from one scan input to the next:
# a scan flop's scan data pin, a lockup latch's D pin or, at the top, a
# tile's scan_in pin, found through any buffers and inverters on the way,
# until the chain's scan_out port is reached. Other ports on the way, such as
# a functional output that the last flop also drives, are passed over.
proc scan_successor {net end} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $end} {
        return [list port $bterm]
      }
    }
    set passing {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$master eq "rotation_tile" && [string match {scan_in\[*} $pin]} {
        return [list tile $iterm]
      }
      if {$pin in {SCD SI} && [$inst findITerm Q] ne "NULL"} {
        return [list flop $iterm]
      }
      if {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
        return [list latch $iterm]
      }
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend passing [$output getNet]
          }
        }
      }
    }
    lappend queue {*}$passing
  }
  return {none {}}
}

# Returns the port that a chain reaches (none if it stops short), the number
# of scan flops on the way and the tile pins passed.
proc follow_chain {port_name end} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set flops 0
  set tiles {}
  while {[incr steps] < 100000} {
    lassign [scan_successor $net $end] kind object
    switch $kind {
      port {
        return [list [$object getName] $flops $tiles]
      }
      flop {
        incr flops
        set net [[[$object getInst] findITerm Q] getNet]
      }
      latch {
        set net [[[$object getInst] findITerm Q] getNet]
      }
      tile {
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        lappend tiles "[$inst getName]/$pin"
        set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
      }
      default {
        return [list none $flops $tiles]
      }
    }
  }
  return [list loop $flops $tiles]
}

# The level's own chains pass scan flops and no tile. At the top, chain 4k+4+i
# passes tile k's scan_in[i] and nothing else.
proc check_chains {first last} {
  set broken {}
  set lengths {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    set start "scan_in\[$chain\]"
    set end "scan_out\[$chain\]"
    if {[[ord::get_db_block] findBTerm $start] eq "NULL" || [[ord::get_db_block] findBTerm $end] eq "NULL"} {
      lappend broken "$chain: no ports"
      continue
    }
    lassign [follow_chain $start $end] reached flops tiles
    lappend lengths $flops
    if {$chain < 4} {
      set through_right [expr {$flops > 0 && ![llength $tiles]}]
    } else {
      set tile_pin [format "*tile%d/scan_in\\\[%d\\\]" [expr {($chain - 4) / 4}] [expr {$chain % 4}]]
      set through_right [expr {[llength $tiles] == 1 && [string match $tile_pin [lindex $tiles 0]]}]
    }
    if {$reached ne $end || !$through_right} {
      lappend broken "$chain: reaches $reached after $flops flops and tiles {$tiles}"
    }
  }
  list $broken $lengths
}

# Scan ports
set missing {}
foreach name {scan_en test_mode} {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend missing $name
  }
}
set chain_ports [expr {$level eq "tile" ? $chains_per_level : 5 * $chains_per_level}]
for {set chain 0} {$chain < $chain_ports} {incr chain} {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    if {[$block findBTerm $name] eq "NULL"} {
      lappend missing $name
    }
  }
}
verdict "scan ports" [expr {![llength $missing]}] \
  "scan_en, test_mode and $chain_ports chains[expr {[llength $missing] ? ", missing: $missing" : ""}]"

# Level's own chains
lassign [check_chains 0 [expr {$chains_per_level - 1}]] broken lengths
verdict "own chains" [expr {![llength $broken]}] \
  "$chains_per_level chains of $lengths scan flops[expr {[llength $broken] ? ", broken: $broken" : ""}]"

# Routing layers
# The stages' set_routing_layers keep signals low enough, any wire already
# drawn is checked too, and the supply pins sit on the grid's top layer, with
# nothing above it (TopMetal2 belongs to the chip).
set signal_limit [[$tech findLayer $top_signal_layer($level)] getRoutingLevel]
set settings {}
set too_high {}
foreach script [glob -nocomplain flow/$level/*.tcl] {
  set file [open $script]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_routing_layers\s.*-signal\s+(\S+)-(\S+)} $line -> low high]} {
      lappend settings "[file tail $script]: $low-$high"
      if {[[$tech findLayer $high] getRoutingLevel] > $signal_limit} {
        lappend too_high "[file tail $script] $high"
      }
    }
  }
  close $file
}
verdict "layer settings" [expr {[llength $settings] && ![llength $too_high]}] \
  "[llength $settings] set_routing_layers up to $top_signal_layer($level)[expr {[llength $too_high] ? ", above: $too_high" : ""}][expr {[llength $settings] ? "" : ", none found in flow/$level"}]"

set high_wires {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $signal_limit} {
      lappend high_wires [$net getName]
      break
    }
  }
}
set high_pins {}
set supply_off {}
set supply_pins 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        incr supply_pins
        if {[$layer getName] ne $supply_pin_layer($level)} {
          lappend supply_off "[$bterm getName] [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $signal_limit} {
        lappend high_pins "[$bterm getName] [$layer getName]"
      }
    }
  }
}
set supply_limit [[$tech findLayer $supply_pin_layer($level)] getRoutingLevel]
set high_supply {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {![$box isVia] && [$layer getRoutingLevel] > $supply_limit} {
        lappend high_supply "[$net getName] [$layer getName]"
      }
    }
  }
}
verdict "signal layers" [expr {![llength $high_wires] && ![llength $high_pins]}] \
  "signal wires and pins up to $top_signal_layer($level)[expr {[llength $high_wires] ? ", wires above: [lrange $high_wires 0 9]" : ""}][expr {[llength $high_pins] ? ", pins above: [lrange $high_pins 0 9]" : ""}]"
verdict "supply layers" [expr {$supply_pins && ![llength $supply_off] && ![llength $high_supply]}] \
  "$supply_pins supply pin shapes on $supply_pin_layer($level), nothing above it[expr {[llength $supply_off] ? ", pins elsewhere: [lrange [lsort -unique $supply_off] 0 9]" : ""}][expr {[llength $high_supply] ? ", wires above: [lrange [lsort -unique $high_supply] 0 9]" : ""}]"

# Port buffers at their pins
# Every signal port with one buffer between it and the logic has that buffer
# within reach of its pin, measured from the pin's centre to the buffer's
# along x and y. A port that may stand farther off is listed with its reason
# (port, then reason).
set port_buffer_reach 50.0
set port_buffer_exceptions(tile) {}
set port_buffer_exceptions(top) {
  pix_tvalid {the pixel input's registers fill the rows between the block buffers' pins, so a buffer that repair sizes up moves to the next free site, up to 80 um away}
  pix_tready {as pix_tvalid}
  pix_tlast {as pix_tvalid}
  scan_in[6] {the mouth of the channel between the southern tiles holds the clock, reset and 32 chain ports and their buffers, and the nearest free site lies up to 60 um from the pin}
}

set buffered {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set buffer NULL
  if {[$bterm getIoType] eq "INPUT"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1} {
      set buffer [[lindex $loads 0] getInst]
    }
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
  }
  if {$buffer eq "NULL" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    continue
  }
  if {![$buffer isPlaced]} {
    lappend unplaced [$bterm getName]
    continue
  }
  set pin [$bterm getBBox]
  set cell [$buffer getBBox]
  set distance [expr {(abs([$pin xMin] + [$pin xMax] - [$cell xMin] - [$cell xMax])
    + abs([$pin yMin] + [$pin yMax] - [$cell yMin] - [$cell yMax])) / (2.0 * [$block getDbUnitsPerMicron])}]
  lappend buffered [list [$bterm getName] [$buffer getName] $distance]
}
set buffered [lsort -real -decreasing -index 2 $buffered]
foreach entry [lrange $buffered 0 9] {
  puts [format "  %-24s %-14s %9.1f um" {*}$entry]
}
set far {}
set excepted 0
foreach entry $buffered {
  lassign $entry port buffer distance
  if {$distance <= $port_buffer_reach} {
    continue
  }
  if {[dict exists $port_buffer_exceptions($level) $port]} {
    incr excepted
  } else {
    lappend far $port
  }
}
set stale [lmap port [dict keys $port_buffer_exceptions($level)] {
  expr {[lsearch -exact -index 0 $buffered $port] < 0 ? $port : [continue]}
}]
verdict "port buffers" [expr {[llength $buffered] && ![llength $far] && ![llength $unplaced] && ![llength $stale]}] \
  [format "%d buffered ports, %d beyond %.0f um of their pins%s, farthest %s at %.1f um%s%s%s" \
    [llength $buffered] [llength $far] $port_buffer_reach \
    [expr {$excepted ? " and $excepted more excepted" : ""}] \
    [lindex $buffered 0 0] [expr {[llength $buffered] ? [lindex $buffered 0 2] : 0.0}] \
    [expr {[llength $far] ? ", beyond: [join [lrange $far 0 9] {, }][expr {[llength $far] > 10 ? ", ..." : ""}]" : ""}] \
    [expr {[llength $unplaced] ? ", unplaced: [lrange $unplaced 0 9]" : ""}] \
    [expr {[llength $stale] ? ", excepted but unbuffered: $stale" : ""}]]

if {$level eq "tile"} {
  # Tile pins on the two inner edges, north and east in R0
  set off {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    if {[die_edge $bterm] ni {north east}} {
      lappend off "[$bterm getName] ([die_edge $bterm])"
    }
  }
  verdict "tile pins" [expr {$count && ![llength $off]}] \
    "$count pins on the north and east edges[expr {[llength $off] ? ", elsewhere: [lrange $off 0 9]" : ""}]"
  puts "$passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

# Keep-out
# A square of W/5 centred on the north edge, with an obstruction on every
# routing and cut layer and no cell, macro, row, pin or wire inside.
set side [expr {$width / 5}]
set keep_x0 [expr {[$die xMin] + ($width - $side) / 2}]
set keep_x1 [expr {$keep_x0 + $side}]
set keep_y1 [$die yMax]
set keep_y0 [expr {$keep_y1 - $side}]
set grid [$tech getManufacturingGrid]
set layers_closed {}
set layers_open {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  set closed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= $keep_x0 + $grid && [$box xMax] >= $keep_x1 - $grid
        && [$box yMin] <= $keep_y0 + $grid && [$box yMax] >= $keep_y1 - $grid} {
      set closed 1
    }
  }
  if {$closed} {
    lappend layers_closed [$layer getName]
  } else {
    lappend layers_open [$layer getName]
  }
}
set placement_closed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $keep_x0 + $grid && [$box xMax] >= $keep_x1 - $grid
      && [$box yMin] <= $keep_y0 + $grid && [$box yMax] >= $keep_y1 - $grid} {
    set placement_closed 1
  }
}
verdict "keep-out layers" [expr {$placement_closed && ![llength $layers_open]}] \
  "[um $side] um square at ([um $keep_x0], [um $keep_y0]), placement [expr {$placement_closed ? "blocked" : "open"}], [llength $layers_closed] layers blocked[expr {[llength $layers_open] ? ", open: $layers_open" : ""}]"

set intruders {}
foreach inst [$block getInsts] {
  if {[inside [$inst getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[inside [$row getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
    lappend intruders "row [$row getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[inside $box $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[inside $box $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
        lappend intruders "wire of [$net getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape xMin] < $keep_x1 && $keep_x0 < [$shape xMax] && [$shape yMin] < $keep_y1 && $keep_y0 < [$shape yMax]} {
        lappend intruders "wire of [$net getName]"
        break
      }
    }
  }
}
set intruders [lsort -unique $intruders]
verdict "keep-out empty" [expr {![llength $intruders]}] \
  "[llength $intruders] objects inside[expr {[llength $intruders] ? ": [lrange $intruders 0 9]" : ""}]"

# Clearance of the cells' own layers
# A cell's n-well reaches 0.24 um past its outline, so no standard cell or
# row may end closer than that to the keep-out.
set clearance [ord::microns_to_dbu 0.24]
set near {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [inside [$inst getBBox] [expr {$keep_x0 - $clearance}] \
      [expr {$keep_y0 - $clearance}] [expr {$keep_x1 + $clearance}] [expr {$keep_y1 + $clearance}]]} {
    lappend near [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[inside [$row getBBox] [expr {$keep_x0 - $clearance}] [expr {$keep_y0 - $clearance}] \
      [expr {$keep_x1 + $clearance}] [expr {$keep_y1 + $clearance}]]} {
    lappend near "row [$row getName]"
  }
}
verdict "keep-out clearance" [expr {![llength $near]}] \
  "[llength $near] cells or rows within 0.24 um[expr {[llength $near] ? ": [lrange $near 0 9]" : ""}]"

# Tile array
# Four tiles, 2x2, south-west R0, south-east MY, north-west MX, north-east
# R180, channels at most 40 um and every signal pin on an edge that faces the
# middle of the array.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rotation_tile"} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != 4} {
  verdict "tile array" 0 "[llength $tiles] tiles"
} else {
  set by_y [lsort -integer -index 1 [lmap tile $tiles {list $tile [[$tile getBBox] yMin]}]]
  set south [lsort -integer -index 1 [lmap pair [lrange $by_y 0 1] {list [lindex $pair 0] [[[lindex $pair 0] getBBox] xMin]}]]
  set north [lsort -integer -index 1 [lmap pair [lrange $by_y 2 3] {list [lindex $pair 0] [[[lindex $pair 0] getBBox] xMin]}]]
  lassign [lmap pair [concat $south $north] {lindex $pair 0}] south_west south_east north_west north_east
  set wrong {}
  foreach tile [list $south_west $south_east $north_west $north_east] position {south-west south-east north-west north-east} \
      planned {R0 MY MX R180} {
    if {[$tile getOrient] ne $planned} {
      lappend wrong "[$tile getName] $position is [$tile getOrient], not $planned"
    }
  }
  verdict "tile orientations" [expr {![llength $wrong]}] \
    "[join [lmap tile [list $south_west $south_east $north_west $north_east] {format "%s %s" [$tile getName] [$tile getOrient]}] {, }][expr {[llength $wrong] ? "; $wrong" : ""}]"

  set gaps [list \
    [expr {[[$south_east getBBox] xMin] - [[$south_west getBBox] xMax]}] \
    [expr {[[$north_east getBBox] xMin] - [[$north_west getBBox] xMax]}] \
    [expr {[[$north_west getBBox] yMin] - [[$south_west getBBox] yMax]}] \
    [expr {[[$north_east getBBox] yMin] - [[$south_east getBBox] yMax]}]]
  set limit [ord::microns_to_dbu $channel_limit]
  set bad [lmap gap $gaps {expr {$gap < 0 || $gap > $limit ? [um $gap] : [continue]}}]
  verdict channels [expr {![llength $bad]}] "[join [lmap gap $gaps {um $gap}] {, }] um, limit [format %.0f $channel_limit]"

  set middle_x [expr {([[$south_west getBBox] xMax] + [[$south_east getBBox] xMin]) / 2}]
  set middle_y [expr {([[$south_west getBBox] yMax] + [[$north_west getBBox] yMin]) / 2}]
  set off {}
  set count 0
  foreach tile $tiles {
    set box [$tile getBBox]
    set inner_x [expr {[$box xMax] < $middle_x ? [$box xMax] : [$box xMin]}]
    set inner_y [expr {[$box yMax] < $middle_y ? [$box yMax] : [$box yMin]}]
    foreach iterm [$tile getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr count
      set pin_box [$iterm getBBox]
      set on_x [expr {[$pin_box xMin] <= $inner_x && $inner_x <= [$pin_box xMax]}]
      set on_y [expr {[$pin_box yMin] <= $inner_y && $inner_y <= [$pin_box yMax]}]
      if {!$on_x && !$on_y} {
        lappend off "[$tile getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  verdict "tile pins" [expr {$count && ![llength $off]}] \
    "$count pins on the edges facing the middle[expr {[llength $off] ? ", elsewhere: [lrange $off 0 9]" : ""}]"

  # Corridor under the keep-out
  set array_top 0
  foreach tile $tiles {
    set array_top [expr {max($array_top, [[$tile getBBox] yMax])}]
  }
  set corridor [expr {$keep_y0 - $array_top}]
  verdict corridor [expr {$corridor >= [ord::microns_to_dbu $corridor_least]}] \
    "[um $corridor] um between the array and the keep-out, least [format %.0f $corridor_least]"

  # Tile chains at the top
  lassign [check_chains $chains_per_level [expr {5 * $chains_per_level - 1}]] broken lengths
  verdict "tile chains" [expr {![llength $broken]}] \
      "[expr {4 * $chains_per_level}] chains through the tiles[expr {[llength $broken] ? ", broken: $broken" : ""}]"
}

# SRAMs
# Block buffers (256x64) stand in the west column, west of the tile array
# and of the keep-out, turned so that their pins, which lie along one edge of
# the memory, face east towards the input logic; drain buffers (256x32) lie
# flat east of the keep-out with their pins facing south. No cell stands
# within a memory's halo.
set wrong {}
set count 0
set array_west [lindex [lsort -integer [lmap tile $tiles {[$tile getBBox] xMin}]] 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match RM_IHPSG13_* $master]} {
    continue
  }
  incr count
  set box [$inst getBBox]
  set name [$inst getName]
  if {[string match *_256x64_* $master]} {
    set facing east
    if {[$box xMax] > $keep_x0 || ($array_west ne "" && [$box xMax] > $array_west)} {
      lappend wrong "$name not in the west column"
    }
  } else {
    set facing south
    if {[$box xMin] < $keep_x1} {
      lappend wrong "$name not east of the keep-out"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {($facing eq "east" && [$pin xMax] < [$box xMax]) || ($facing eq "south" && [$pin yMin] > [$box yMin])} {
      lappend wrong "$name [$inst getOrient] has [[$iterm getMTerm] getName] off its $facing edge"
      break
    }
  }
}
verdict "SRAM sides" [expr {$count == 4 && ![llength $wrong]}] \
  "$count SRAMs[expr {[llength $wrong] ? ", $wrong" : ""}]"

set crowding {}
set halo [ord::microns_to_dbu $sram_halo]
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
    continue
  }
  set box [$sram getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [inside [$inst getBBox] $x0 $y0 $x1 $y1]} {
      lappend crowding "[$inst getName] by [$sram getName]"
    }
  }
}
verdict "SRAM halos" [expr {![llength $crowding]}] \
  "[llength $crowding] cells within [format %.0f $sram_halo] um[expr {[llength $crowding] ? ": [lrange $crowding 0 4]" : ""}]"

# Port sides
check_side {pix_*} west
check_side {sco_* fac_*} east
check_side {reg_* clk rst_n scan_* test_mode} south

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
