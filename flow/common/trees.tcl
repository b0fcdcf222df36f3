# Port buffers at their pins, and planned trees for scan enable and the resets

# Port buffers
# buffer_ports leaves every buffer where the netlist's logic pulls it, up to a
# millimetre from its pin at the top. Each one moves here to the free site
# nearest its pin, before global placement, and stays fixed there, so that
# the port's net is a stub and the logic behind it comes to the edge instead.
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return NULL
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return NULL
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return NULL
  }
  return $inst
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc overlaps_any {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

# Rows as {x0 y0 x1 y1 orientation}, and the areas that no cell may take:
# macros and the block's obstructions
proc placement_rows {block} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
  }
  return $rows
}

proc blocked_areas {block} {
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $blocked
}

# The free site nearest a point for a cell of a width, as {cost x y orientation}
proc nearest_free_site {rows blocked taken width x y} {
  set site_width [ord::microns_to_dbu 0.48]
  set best {}
  foreach row $rows {
    lassign $row row_x0 row_y0 row_x1 row_y1 orient
    set y_cost [expr {abs(($row_y0 + $row_y1) / 2 - $y)}]
    if {[llength $best] && $y_cost >= [lindex $best 0]} {
      continue
    }
    set start [expr {$row_x0 + (($x - $width / 2 - $row_x0) / $site_width) * $site_width}]
    set start [expr {max($row_x0, min($start, $row_x1 - $width))}]
    for {set step 0} {$step < 400} {incr step} {
      set found 0
      foreach sign {1 -1} {
        set left [expr {$start + $sign * $step * $site_width}]
        if {$left < $row_x0 || $left + $width > $row_x1} {
          continue
        }
        set box [list $left $row_y0 [expr {$left + $width}] $row_y1]
        if {[overlaps_any {*}$box $blocked] || [overlaps_any {*}$box $taken]} {
          continue
        }
        set cost [expr {$y_cost + abs($left + $width / 2 - $x)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $left $row_y0 $orient]
        }
        set found 1
        break
      }
      if {$found} {
        break
      }
    }
  }
  if {![llength $best]} {
    error "no free site near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
  }
  return $best
}

proc fix_at {inst site} {
  lassign $site cost x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set master [$inst getMaster]
  list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]
}

proc place_port_buffers {block} {
  set rows [placement_rows $block]
  set blocked [blocked_areas $block]
  set taken {}
  set moved 0
  set farthest 0
  foreach bterm [$block getBTerms] {
    set buffer [port_buffer $bterm]
    if {$buffer eq "NULL"} {
      continue
    }
    lassign [pin_centre $bterm] pin_x pin_y
    set site [nearest_free_site $rows $blocked $taken [[$buffer getMaster] getWidth] $pin_x $pin_y]
    lappend taken [fix_at $buffer $site]
    incr moved
    set farthest [expr {max($farthest, [lindex $site 0])}]
  }
  puts [format "port buffers placed at their pins: %d, the farthest %.1f um from its pin" \
    $moved [ord::dbu_to_microns $farthest]]
}

# Cells fixed beside a port's buffer, nearest first
proc place_beside_port {block port insts} {
  set rows [placement_rows $block]
  set blocked [blocked_areas $block]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set buffer [port_buffer [$block findBTerm $port]]
  set box [$buffer getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach inst $insts {
    set site [nearest_free_site $rows $blocked $taken [[$inst getMaster] getWidth] $x $y]
    lappend taken [fix_at $inst $site]
    puts [format "%s fixed %.1f um from the buffer of %s" [$inst getName] [ord::dbu_to_microns [lindex $site 0]] $port]
  }
}

# Planned trees
# A net with thousands of loads (scan enable, a reset) gets a tree of buffers
# by its loads' places: the loads split into the fewest groups of at most
# fanout pins, by halving along the wider side, and a buffer beside the load
# nearest the middle of each group drives it; the buffers are split again,
# level by level, until the net's own driver has fanout loads or fewer. A
# buffer of the upper levels at the middle itself would land in an empty
# channel or at the crossing between the tiles, the busiest place of the
# global route, which then runs over by five tracks. The tree's nets stay out
# of repair, which would otherwise rebuild the tree by slew alone; the root net
# keeps it, so that a weak driver can be sized up. A buffer's net takes its
# name with _net added, since a parasitics file that gives a net and an
# instance one name loses the net's wires.
proc split_points {points groups fanout} {
  if {$groups <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set high [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $high ? 1 : 2}] $points]
  set count [llength $points]
  set first_groups [expr {$groups / 2}]
  set first [expr {int(round(double($count) * $first_groups / $groups))}]
  set first [expr {max($first, $count - $fanout * ($groups - $first_groups))}]
  set first [expr {min($first, $fanout * $first_groups)}]
  concat [split_points [lrange $sorted 0 [expr {$first - 1}]] $first_groups $fanout] \
    [split_points [lrange $sorted $first end] [expr {$groups - $first_groups}] $fanout]
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $iterm $x $y
}

# masters: the buffer of each level, the first for the loads' own level; the
# last serves every level above
proc plan_tree {block net prefix masters {fanout 8}} {
  set db [ord::get_db]
  set points [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [iterm_point $iterm] : [continue]}}]
  set loads [llength $points]
  set level 1
  set buffers 0
  while {[llength $points] > $fanout} {
    set master [$db findMaster [lindex $masters [expr {min($level, [llength $masters]) - 1}]]]
    set groups [expr {([llength $points] + $fanout - 1) / $fanout}]
    set next {}
    set index 0
    foreach group [split_points $points $groups $fanout] {
      set name ${prefix}_${level}_${index}
      set buffer [odb::dbInst_create $block $master $name]
      set group_net [odb::dbNet_create $block ${name}_net]
      $group_net setSigType SIGNAL
      set sum_x 0
      set sum_y 0
      foreach point $group {
        lassign $point iterm x y
        $iterm disconnect
        $iterm connect $group_net
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm X] connect $group_net
      $group_net setDoNotTouch 1
      set input [$buffer findITerm A]
      $input connect $net
      set centre_x [expr {$sum_x / [llength $group]}]
      set centre_y [expr {$sum_y / [llength $group]}]
      set nearest ""
      foreach point $group {
        lassign $point iterm px py
        set distance [expr {abs($px - $centre_x) + abs($py - $centre_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $px $py]
        }
      }
      lassign $nearest - near_x near_y
      set x [expr {$near_x - [$master getWidth] / 2}]
      set y [expr {$near_y - [$master getHeight] / 2}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list $input [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
      incr index
      incr buffers
    }
    set points $next
    incr level
  }
  puts [format "%s: %d loads, %d buffers on %d levels" [$net getName] $loads $buffers [expr {$level - 1}]]
  return $buffers
}

# Nets of the reset pins that drive more than a given number of them
proc reset_nets {block least} {
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict incr counts $net
  }
  set nets {}
  dict for {net count} $counts {
    if {$count > $least} {
      lappend nets $net
    }
  }
  return $nets
}

# The net that a port's buffer drives
proc port_buffer_output {block port} {
  set buffer [port_buffer [$block findBTerm $port]]
  if {$buffer eq "NULL"} {
    error "port $port has no buffer of its own"
  }
  [$buffer findITerm X] getNet
}

# A planned tree taken down again, its loads back on the root net, so that
# cells added later (the spare clusters) join a tree planned anew
proc unplan_tree {block prefix} {
  set buffers [lmap inst [$block getInsts] {expr {[string match ${prefix}_* [$inst getName]] ? $inst : [continue]}}]
  if {![llength $buffers]} {
    error "no buffers of the tree $prefix"
  }
  set root ""
  foreach buffer $buffers {
    set input [[$buffer findITerm A] getNet]
    if {![string match ${prefix}_* [$input getName]]} {
      set root $input
    }
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    $output setDoNotTouch 0
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer && ![string match ${prefix}_* [[$iterm getInst] getName]]} {
        $iterm disconnect
        $iterm connect $root
      }
    }
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  return $root
}

# Port buffers free to be sized again
# Held fixed through global placement, they only move to the next free site
# when repair gives one a larger cell.
proc release_port_buffers {block} {
  foreach bterm [$block getBTerms] {
    set buffer [port_buffer $bterm]
    if {$buffer ne "NULL" && [$buffer getPlacementStatus] eq "FIRM"} {
      $buffer setPlacementStatus PLACED
    }
  }
}
