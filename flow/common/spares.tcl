# Spare cells for metal-only changes, sourced by both levels' spare stages

source flow/common/ties.tcl

# Cell mixes
# Each kind is named in the instances (spare_<cluster>_<kind><n>). A cluster
# also holds a clock gate for its flops (spare_<cluster>_cg) and the flop
# that holds the gate's enable low (spare_<cluster>_hold). The register mix
# serves a counter register with its read multiplexer, the general mix a
# change of up to 8 flops and 30 gates.
set ::spare_masters {
  dff sg13g2_sdfrbpq_1
  nand sg13g2_nand2_1
  nor sg13g2_nor2_1
  inv sg13g2_inv_1
  mux sg13g2_mux2_1
  xor sg13g2_xor2_1
  xnor sg13g2_xnor2_1
  aoi sg13g2_a22oi_1
  oai sg13g2_o21ai_1
  buf sg13g2_buf_2
  diode sg13g2_antennanp
}
set ::spare_mixes {
  general {dff 8 nand 6 nor 6 inv 6 mux 4 xor 2 xnor 2 aoi 2 oai 2 buf 2 diode 2}
  register {dff 8 nand 8 nor 6 inv 6 mux 4 xor 6 xnor 4 aoi 8 oai 2 buf 2 diode 2}
}
set ::spare_gate_master sg13g2_slgcp_1

proc spare_site {block x y} {
  set core [$block getCoreArea]
  set row_height [ord::microns_to_dbu 3.78]
  set site_width [ord::microns_to_dbu 0.48]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  list $x $y
}

# Clock source of a register pin, through clock gates, up to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Scan flops of the design that the spares may join
proc chain_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc nearest {insts x y} {
  set best ""
  set best_distance 0
  foreach inst $insts {
    lassign [inst_centre $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# One cluster
# The cells are set out around the centre at half density, every second
# site left free, so that the legalizer moves few cells of the design. Every
# tied input gets a tie cell of its own, placed on its cell, for the sharing
# step. The flops hang on the cluster's own clock gate, whose test enable is
# on the scan enable, so that they shift with their chain and are otherwise
# never clocked.
#
# The gate's functional enable is held low by a flop kept in reset (the
# cluster's hold flop, on the free-running clock) rather than by a tie cell.
# The timer reads a tied-low enable as a stopped clock even in shift mode,
# where the test enable opens the gate, and would leave the spare flops'
# shift paths and the chain flop after them untimed.
proc insert_spare_cluster {block name kind x_um y_um clock_net gate_clock_net scan_net} {
  set db [ord::get_db]
  set cells {}
  foreach {cell count} [dict get $::spare_mixes $kind] {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list spare_${name}_$cell$index [dict get $::spare_masters $cell]]
    }
  }
  set cells [linsert $cells 8 [list spare_${name}_hold [dict get $::spare_masters dff]] [list spare_${name}_cg $::spare_gate_master]]

  # Targets
  set width 0
  foreach cell $cells {
    incr width [expr {2 * [[$db findMaster [lindex $cell 1]] getWidth]}]
  }
  set row_length [ord::microns_to_dbu 60.0]
  set rows [expr {($width + $row_length - 1) / $row_length}]
  set row_height [ord::microns_to_dbu 3.78]
  set left [expr {[ord::microns_to_dbu $x_um] - $row_length / 2}]
  set bottom [expr {[ord::microns_to_dbu $y_um] - $rows * $row_height / 2}]
  set x $left
  set y $bottom
  set insts {}
  foreach cell $cells {
    lassign $cell inst_name master_name
    set master [$db findMaster $master_name]
    if {$x + [$master getWidth] > $left + $row_length} {
      set x $left
      incr y $row_height
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    lassign [spare_site $block $x $y] site_x site_y
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus PLACED
    lappend insts $inst
    incr x [expr {2 * [$master getWidth]}]
  }

  # Connections
  set gate [$block findInst spare_${name}_cg]
  set hold [$block findInst spare_${name}_hold]
  set gated_clock [odb::dbNet_create $block spare_${name}_gclk]
  set enable [odb::dbNet_create $block spare_${name}_enable]
  [$gate findITerm CLK] connect $gate_clock_net
  [$gate findITerm GCLK] connect $gated_clock
  [$gate findITerm GATE] connect $enable
  [$hold findITerm CLK] connect $clock_net
  [$hold findITerm Q] connect $enable
  set ties 0
  foreach inst $insts {
    set sequential [expr {[$inst findITerm SCD] ne "NULL"}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$inst ne $hold && $sequential && $pin eq "CLK"} {
        $iterm connect $gated_clock
        continue
      }
      if {$inst ne $hold && $pin eq "SCE"} {
        $iterm connect $scan_net
        continue
      }
      if {($inst ne $hold && $pin eq "SCD") || [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      if {$inst ne $hold && $sequential && $pin eq "RESET_B"} {
        set tie_master sg13g2_tiehi
        set tie_pin L_HI
        set tie_name spare_${name}_tiehi$ties
        set net_name spare_${name}_hi$ties
      } else {
        set tie_master sg13g2_tielo
        set tie_pin L_LO
        set tie_name spare_${name}_tielo$ties
        set net_name spare_${name}_lo$ties
      }
      set tie [odb::dbInst_create $block [$db findMaster $tie_master] $tie_name]
      set net [odb::dbNet_create $block $net_name]
      [$tie findITerm $tie_pin] connect $net
      $iterm connect $net
      lassign [$inst getLocation] tie_x tie_y
      $tie setLocation $tie_x $tie_y
      $tie setPlacementStatus PLACED
      incr ties
    }
  }
  return $insts
}

# Spare flops into a scan chain
# The cluster's flops go, in order along the row, between the chain flop
# nearest to the cluster and the next flop of its chain, both clocked from the
# same port as the spares.
proc stitch_spares {block name clock_port_name x y} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match spare_${name}_dff* [$inst getName]]} {
      lappend flops $inst
    }
  }
  set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
  set links {}
  foreach flop [chain_flops $block] {
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL" || [clock_port [$flop findITerm CLK]] ne $clock_port_name} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      set next [$load getInst]
      if {[[$load getMTerm] getName] eq "SCD" && ![string match spare_* [$next getName]] \
          && [clock_port [$next findITerm CLK]] eq $clock_port_name} {
        lappend links [list $flop $load]
      }
    }
  }
  set link [lindex $links 0]
  set best_distance ""
  foreach candidate $links {
    lassign [inst_centre [lindex $candidate 0]] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set link $candidate
    }
  }
  if {$link eq ""} {
    error "no scan chain link on $clock_port_name for cluster $name"
  }
  lassign $link previous_flop next_pin
  set previous [[$previous_flop findITerm Q] getNet]
  $next_pin disconnect
  set index 0
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set previous [odb::dbNet_create $block spare_${name}_q$index]
    [$flop findITerm Q] connect $previous
    incr index
  }
  $next_pin connect $previous
  puts [format "cluster %s: %d spare flops between %s and %s" $name [llength $flops] \
    [$previous_flop getName] [[$next_pin getInst] getName]]
}

# Whole plan
# clusters: name kind x y (um). The clusters' clock gates hang on the clock
# net given, by default the port's own, and their hold flops on the port's
# net. The ties of each cluster are shared inside it only, the cells are
# legalized, and the spares and their ties stay fixed from here on.
proc insert_spares {block clusters clock_port_name {gate_clock_net ""}} {
  set clock_net [[$block findBTerm $clock_port_name] getNet]
  if {$gate_clock_net eq ""} {
    set gate_clock_net $clock_net
  }
  set flops [chain_flops $block]
  foreach {name kind x y} $clusters {
    set centre_x [ord::microns_to_dbu $x]
    set centre_y [ord::microns_to_dbu $y]
    set scan_net [[[nearest $flops $centre_x $centre_y] findITerm SCE] getNet]
    insert_spare_cluster $block $name $kind $x $y $clock_net $gate_clock_net $scan_net
    stitch_spares $block $name $clock_port_name $centre_x $centre_y
    share_ties $block sg13g2_tielo L_LO 8 30.0 spare_${name}_tie*
    share_ties $block sg13g2_tiehi L_HI 8 30.0 spare_${name}_tie*
  }

  # Gates and tie cells kept from repair; the flops and clock gates stay free
  # for the tree builder
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm SCD] eq "NULL" && [$inst findITerm GCLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  detailed_placement
  check_placement -verbose
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# Reach of the clusters
# Every cell of the design outside the excluded boxes (um) lies within reach
# (Manhattan distance, um) of a cluster's centre of cells. Returns the
# farthest distance outside and inside the excluded boxes.
proc spare_reach {block reach excluded} {
  set centres [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([^_]+)_} [$inst getName] -> name]} {
      lassign [inst_centre $inst] x y
      dict lappend centres $name [list $x $y]
    }
  }
  set points {}
  dict for {name cells} $centres {
    set sum_x 0
    set sum_y 0
    foreach cell $cells {
      incr sum_x [lindex $cell 0]
      incr sum_y [lindex $cell 1]
    }
    lappend points [list $name [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
    puts [format "cluster %s: %d cells, centre %.1f %.1f um" $name [llength $cells] \
      [ord::dbu_to_microns [expr {$sum_x / [llength $cells]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $cells]}]]]
  }
  set farthest 0
  set farthest_inside 0
  set where ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [inst_centre $inst] x y
    set distance ""
    foreach point $points {
      set d [expr {abs($x - [lindex $point 1]) + abs($y - [lindex $point 2])}]
      if {$distance eq "" || $d < $distance} {
        set distance $d
      }
    }
    set inside 0
    foreach box $excluded {
      lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside 1
      }
    }
    if {$inside} {
      set farthest_inside [expr {max($farthest_inside, $distance)}]
    } elseif {$distance > $farthest} {
      set farthest $distance
      set where [$inst getName]
    }
  }
  set farthest [ord::dbu_to_microns $farthest]
  puts [format "farthest cell from a spare cluster: %.1f um (%s), reach %.0f um" $farthest $where $reach]
  if {[llength $excluded]} {
    puts [format "farthest cell in the excluded boxes: %.1f um" [ord::dbu_to_microns $farthest_inside]]
  }
  if {$farthest > $reach} {
    error "a cell lies [format %.1f $farthest] um from the nearest spare cluster, beyond $reach um"
  }
  foreach box $excluded {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    foreach inst [$block getInsts] {
      if {![string match spare_* [$inst getName]]} {
        continue
      }
      lassign [inst_centre $inst] x y
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        error "spare cell [$inst getName] lies in the excluded box $box"
      }
    }
  }
}
