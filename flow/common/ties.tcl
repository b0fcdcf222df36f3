# Shared tie cells, sourced by the top's placement and both spare stages
#
# The top's floorplan and the spare stages give every tied pin a tie cell of
# its own, so that each can be placed beside its pin. Once the cells are
# placed, the pins of one constant that stand close together share a tie
# cell: up to
# max_fanout pins (the kit's fanout limit is 8) whose cells lie within reach
# (Manhattan distance, um) of the first one's, so that no tie net runs far.
# The tie cell kept moves to the middle of its loads; the legalizer then
# finds it a site. Its net is kept from the repairs, which would otherwise
# split it again into one tie cell a pin or two: a constant has no slew or
# delay to mend.

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc share_ties {block master_name output max_fanout reach {pattern *}} {
  set reach_dbu [ord::microns_to_dbu $reach]
  # Each tie cell with its one load
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || ![string match $pattern [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      error "[$inst getName] drives [llength $loads] pins; sharing starts from one tie cell a pin"
    }
    set load [lindex $loads 0]
    lassign [inst_centre [$load getInst]] x y
    lappend ties [list $inst $net $load $x $y]
  }
  set before [llength $ties]

  # Buckets of the reach's size
  set buckets [dict create]
  set index 0
  foreach tie $ties {
    lassign $tie inst net load x y
    dict lappend buckets [list [expr {$x / $reach_dbu}] [expr {$y / $reach_dbu}]] $index
    incr index
  }

  # Greedy clusters, taken in order along the rows of buckets
  set taken [dict create]
  set kept 0
  set order [lsort -integer -index 4 [lsort -integer -index 3 [lmap tie $ties {set tie}]]]
  set order_index {}
  set index 0
  foreach tie $ties {
    lappend order_index [list $index [lindex $tie 3] [lindex $tie 4]]
    incr index
  }
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $order_index]] {
    set keeper [lindex $entry 0]
    if {[dict exists $taken $keeper]} {
      continue
    }
    dict set taken $keeper 1
    lassign [lindex $ties $keeper] keeper_inst keeper_net keeper_load kx ky
    set bx [expr {$kx / $reach_dbu}]
    set by [expr {$ky / $reach_dbu}]
    set near {}
    for {set dx -1} {$dx <= 1} {incr dx} {
      for {set dy -1} {$dy <= 1} {incr dy} {
        set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach other [dict get $buckets $key] {
          if {[dict exists $taken $other]} {
            continue
          }
          lassign [lindex $ties $other] - - - ox oy
          set distance [expr {abs($ox - $kx) + abs($oy - $ky)}]
          if {$distance <= $reach_dbu} {
            lappend near [list $other $distance]
          }
        }
      }
    }
    set sum_x $kx
    set sum_y $ky
    set count 1
    foreach pair [lrange [lsort -integer -index 1 $near] 0 [expr {$max_fanout - 2}]] {
      set other [lindex $pair 0]
      dict set taken $other 1
      lassign [lindex $ties $other] other_inst other_net other_load ox oy
      $other_load disconnect
      $other_load connect $keeper_net
      odb::dbInst_destroy $other_inst
      odb::dbNet_destroy $other_net
      set sum_x [expr {$sum_x + $ox}]
      set sum_y [expr {$sum_y + $oy}]
      incr count
    }
    set width [[$keeper_inst getMaster] getWidth]
    set height [[$keeper_inst getMaster] getHeight]
    $keeper_inst setLocation [expr {$sum_x / $count - $width / 2}] [expr {$sum_y / $count - $height / 2}]
    $keeper_inst setPlacementStatus PLACED
    $keeper_net setDoNotTouch 1
    incr kept
  }
  puts [format "%s: %d tie cells, one for each pin, shared as %d (at most %d pins within %.0f um)" \
    $master_name $before $kept $max_fanout $reach]
  return $kept
}
