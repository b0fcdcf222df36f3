# Feed points of the tile's and the top's grids for the static drop

proc input {name default} {
  set path $default
  if {[info exists ::env($name)]} {
    set path $::env($name)
  }
  foreach file $path {
    if {![file readable $file]} {
      error "$name: $file is missing"
    }
  }
  return $path
}

proc um {length} {
  format %.3f [expr {double($length) / $::dbu}]
}

proc write_feeds {path header points} {
  set channel [open $path w]
  puts $channel $header
  puts $channel "\n\[power\]"
  foreach net {VDD VSS} {
    set rows {}
    foreach point [lsort -real -index 2 [lsort -real -index 1 [dict get $points $net]]] {
      lassign $point layer x y
      lappend rows "  \[\"$layer\", $x, $y\]"
    }
    puts $channel "sources.$net = \[\n[join $rows ",\n"]\n\]"
  }
  close $channel
}

# Views and routed layouts
# Both levels are read from DEF, since the router's own database is of a newer
# revision than this OpenROAD reads. The tile goes into a database of its own.
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set tech_lef [input TECH_LEF $kit/sg13g2_tech.lef]
set cell_lef [input CELL_LEF $kit/sg13g2_stdcell.lef]
set macro_lefs [input MACRO_LEFS [list $sram_lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $sram_lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef]]
set tile_lef [input TILE_LEF build/tile/handoff/rotation_tile.lef]
set top_def [input TOP_DEF build/top/final.def]
set tile_def [input TILE_DEF build/tile/final.def]
set tile_feeds signoff/rotation_tile.feeds.toml
if {[info exists ::env(TILE_FEEDS)]} {
  set tile_feeds $::env(TILE_FEEDS)
}
set top_feeds signoff/sunflower_pca.feeds.toml
if {[info exists ::env(TOP_FEEDS)]} {
  set top_feeds $::env(TOP_FEEDS)
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_lef $tile_lef
read_def $top_def
set top [ord::get_db_block]
set dbu [$top getDbUnitsPerMicron]

set tile_db [odb::dbDatabase_create]
odb::read_lef $tile_db $tech_lef
odb::read_lef $tile_db $cell_lef
set tile_chip [odb::read_def [$tile_db getTech] $tile_def]
if {$tile_chip eq "NULL"} {
  error "$tile_def: not read"
}
set tile [$tile_chip getBlock]
if {[$tile getDbUnitsPerMicron] != $dbu} {
  error "$tile_def: [$tile getDbUnitsPerMicron] units a micron, where the top has $dbu"
}

# Tile's own Metal5 supply shapes
foreach net {VDD VSS} {
  set shapes($net) {}
  set tile_net [$tile findNet $net]
  if {$tile_net eq "NULL"} {
    error "$tile_def: no net $net"
  }
  foreach port [$tile_net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "Metal5"} {
          lappend shapes($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {$shapes($net) eq {}} {
    error "$tile_def: $net has no Metal5 pin"
  }
}

proc on_tile_strap {net x y} {
  foreach shape $::shapes($net) {
    lassign $shape x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $shape
    }
  }
  return {}
}

# Tile instances
set tiles {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq "rotation_tile"} {
    lappend tiles $inst
  }
}
if {$tiles eq {}} {
  error "$top_def: no rotation_tile instance"
}

# Metal5 to TopMetal1 vias over each tile
# A via's centre is taken back through the instance's placement into the
# tile's own coordinates. Every one must land on a Metal5 pin of its net there.
foreach inst $tiles {
  set name [$inst getName]
  set transform [$inst getTransform]
  lassign [$transform getOffset] offset_x offset_y
  set orient [$transform getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "$name: orientation $orient, where the tiles are only mirrored or turned by 180 degrees"
  }
  set bbox [$inst getBBox]
  foreach net {VDD VSS} {
    set points($name,$net) {}
    set cuts($name,$net) 0
    set top_net [$top findNet $net]
    if {$top_net eq "NULL"} {
      error "$top_def: no net $net"
    }
    foreach wire [$top_net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal5" || [[$via getTopLayer] getName] ne "TopMetal1"} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x <= [$bbox xMin] || $x >= [$bbox xMax] || $y <= [$bbox yMin] || $y >= [$bbox yMax]} {
          continue
        }
        set local_x [expr {$x - $offset_x}]
        set local_y [expr {$y - $offset_y}]
        if {$orient in {MY R180}} {
          set local_x [expr {-$local_x}]
        }
        if {$orient in {MX R180}} {
          set local_y [expr {-$local_y}]
        }
        if {[on_tile_strap $net $local_x $local_y] eq {}} {
          error "$name: the $net via at ([um $x], [um $y]) lands on no Metal5 pin of $net in the tile"
        }
        lappend points($name,$net) [list $local_x $local_y]
        incr cuts($name,$net) [expr {[llength [$via getBoxes]] - 2}]
      }
    }
    if {$points($name,$net) eq {}} {
      error "$name: no Metal5 to TopMetal1 via of $net over the tile"
    }
  }
}

# Worst tile
# Along each Metal5 strap, the farthest any point lies from its nearest feed
# point, the strap's ends included.
proc farthest {net points} {
  set worst 0
  foreach shape $::shapes($net) {
    lassign $shape x0 y0 x1 y1
    set feeds {}
    foreach point $points {
      lassign $point x y
      if {$y >= $y0 && $y <= $y1 && $x >= $x0 && $x <= $x1} {
        lappend feeds $x
      }
    }
    if {$feeds eq {}} {
      return Inf
    }
    set feeds [lsort -integer $feeds]
    set reach [expr {max([lindex $feeds 0] - $x0, $x1 - [lindex $feeds end])}]
    foreach left [lrange $feeds 0 end-1] right [lrange $feeds 1 end] {
      set reach [expr {max($reach, ($right - $left) / 2)}]
    }
    set worst [expr {max($worst, $reach)}]
  }
  return $worst
}

# The sparsest set of each rail
# Mirrored tiles meet the straps at different places, and the tile with the
# fewest arrays of one net need not have the fewest of the other, so each
# rail takes its own worst tile: the fewest arrays, and of those the point
# farthest from one.
foreach inst $tiles {
  set name [$inst getName]
  puts [format "tile %-8s %-4s VDD %4d vias %5d cuts, farthest %s um; VSS %4d vias %5d cuts, farthest %s um" \
    $name [[$inst getTransform] getOrient] [llength $points($name,VDD)] $cuts($name,VDD) \
    [um [farthest VDD $points($name,VDD)]] [llength $points($name,VSS)] $cuts($name,VSS) \
    [um [farthest VSS $points($name,VSS)]]]
}
foreach net {VDD VSS} {
  set chosen($net) {}
  foreach inst $tiles {
    set name [$inst getName]
    set count [llength $points($name,$net)]
    set reach [farthest $net $points($name,$net)]
    if {$chosen($net) eq {} || $count < $least_count || ($count == $least_count && $reach > $worst_reach)} {
      set chosen($net) $name
      set least_count $count
      set worst_reach $reach
    }
  }
  puts "tile feed points of $net taken from $chosen($net)"
}

set tile_points {}
foreach net {VDD VSS} {
  set list {}
  foreach point $points($chosen($net),$net) {
    lassign $point x y
    lappend list [list Metal5 [um $x] [um $y]]
  }
  dict set tile_points $net $list
}

# Chip's TopMetal2 straps
# Horizontal VDD and VSS pairs, a pair every 200 um with the outer pairs
# 100 um inside the die's south and north edges, which is the coarsest grid
# that the integration rule allows. The two straps of a pair are 15 um apart.
set pair_pitch [expr {200 * $dbu}]
set pair_spacing [expr {15 * $dbu}]
set die [$top getDieArea]
set pairs {}
for {set y [expr {[$die yMin] + $pair_pitch / 2}]} {$y < [$die yMax] - $pair_pitch / 2} {incr y $pair_pitch} {
  lappend pairs $y
}
lappend pairs [expr {[$die yMax] - $pair_pitch / 2}]
set chip_y(VDD) {}
set chip_y(VSS) {}
foreach y $pairs {
  lappend chip_y(VDD) [expr {$y - $pair_spacing / 2}]
  lappend chip_y(VSS) [expr {$y + $pair_spacing / 2}]
}

# Crossings with the top's TopMetal1 straps
set top_points {}
foreach net {VDD VSS} {
  set crossings {}
  set straps 0
  set unfed 0
  foreach wire [[$top findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      incr straps
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set fed 0
      foreach y $chip_y($net) {
        if {$y >= [$box yMin] && $y <= [$box yMax]} {
          dict set crossings "$x $y" [list TopMetal1 [um $x] [um $y]]
          set fed 1
        }
      }
      if {!$fed} {
        incr unfed
        puts "top $net TopMetal1 strap at x [um $x] from y [um [$box yMin]] to [um [$box yMax]] meets no TopMetal2 strap"
      }
    }
  }
  if {$straps == 0} {
    error "$top_def: no TopMetal1 strap of $net"
  }
  if {[dict size $crossings] == 0} {
    error "$top_def: no TopMetal1 strap of $net meets a TopMetal2 strap"
  }
  puts "top $net: [dict size $crossings] feed points on $straps TopMetal1 shapes, $unfed of them unfed, TopMetal2 at y [join [lmap y $chip_y($net) {um $y}] {, }]"
  dict set top_points $net [dict values $crossings]
}
write_feeds $top_feeds \
  "# Generated by scripts/feed_points.tcl from $top_def: the TopMetal1 straps where assumed TopMetal2 pairs cross them, one every [um $pair_pitch] um" \
  $top_points
write_feeds $tile_feeds \
  "# Generated by scripts/feed_points.tcl from $top_def and $tile_def: the top's TopVia1 arrays over $chosen(VDD) (VDD) and $chosen(VSS) (VSS), in the tile's coordinates" \
  $tile_points
