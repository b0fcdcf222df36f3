# Top level placement

read_db $::env(BUILD_DIR)/04_stitch.odb
source flow/common/kit.tcl
source flow/common/corner_wires.tcl
set_corner_wire_estimates $::env(KIT_DIR)/setRC.tcl
source flow/common/constraints.tcl
read_constraints $::env(SDC)

set block [ord::get_db_block]

# Every endpoint constrained
# Timing is brought up to date first, so that the timer's notes on the tile
# models go to the log and the report holds only the gaps.
file mkdir $::env(BUILD_DIR)/reports
set gaps_report $::env(BUILD_DIR)/reports/05_place_check_setup.rpt
report_worst_slack -max
check_setup -verbose > $gaps_report
set file [open $gaps_report]
set gaps [string trim [read $file]]
close $file
if {$gaps ne ""} {
  error "the constraints leave paths or ports open:\n$gaps"
}

# Macros legal
# Each is fixed, inside the core, on the manufacturing grid, clear of the
# other macros and clear of the keep-out, whose obstructions are the only ones
# in the block.
proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [$other getBBox]]} {
      error "macro $name overlaps [$other getName]"
    }
  }
  foreach obstruction [$block getObstructions] {
    if {[overlap $box [$obstruction getBBox]]} {
      error "macro $name lies in the keep-out"
    }
  }
}

# Port buffers
# Every port that switches keeps a buffer of its own, so the nets between
# ports and buffers are left alone by repair, which would otherwise fold
# some of these buffers into its own trees.
buffer_ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set master [[[lindex [$net getITerms] 0] getInst] getMaster]
  if {[string match sg13g2_buf_* [$master getName]]} {
    $net setDoNotTouch 1
  }
}
source flow/common/trees.tcl
place_port_buffers $block

# Core reset synchronizer at the reset pin
# rst_n has half the core period from the mean clock arrival, less its way to
# the synchronizer, whose flops therefore stand beside the pin's buffer.
# Their output then has a whole core period to spread over the die.
place_beside_port $block rst_n [lmap inst [$block getInsts] {
  expr {[regexp {^u_core_reset\.stage} [$inst getName]] && [[$inst getMaster] isSequential] ? $inst : [continue]}
}]

# Scan enable and the core reset kept whole until their trees are planned
set scan_root [port_buffer_output $block scan_en]
set reset_roots [reset_nets $block 64]
set tree_roots [concat [list $scan_root] $reset_roots]
foreach net $tree_roots {
  $net setDoNotTouch 1
}

# Read data registers
# An SRAM's read data comes 5.2 ns after its clock at the slow corner, so
# the register that takes each bit stands right in front of its pin, at the
# edge of the macro's halo. Left to the placer, the registers of a buffer
# drift towards the ends of its pin edge and miss setup. A flat buffer's pins
# face south: a scan flop is wider than their pitch, so its registers
# alternate between the two rows under the halo. A standing buffer's pins
# face east, a row or more apart, so each register stands in the row of its
# pin, just east of the halo. The registers stay fixed.
set halo [ord::microns_to_dbu 40.0]
set site_width [ord::microns_to_dbu 0.48]
set row_height [ord::microns_to_dbu 3.78]
set core_x [[$block getCoreArea] xMin]
set core_y [[$block getCoreArea] yMin]
proc row_orientation {block y} {
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      return [$row getOrient]
    }
  }
  error "no row at [ord::dbu_to_microns $y] um"
}
set fixed 0
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
    continue
  }
  set sram_box [$sram getBBox]
  set orientation [$sram getOrient]
  if {$orientation ni {R0 R90}} {
    error "[$sram getName] is turned $orientation; the read data registers know R0 (pins south) and R90 (pins east)"
  }
  set pins {}
  foreach iterm [$sram getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set box [$iterm getBBox]
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$iterm getNet]]
    }
  }
  set index 0
  foreach pin [lsort -integer -index [expr {$orientation eq "R0" ? 0 : 1}] $pins] {
    lassign $pin pin_x pin_y net
    if {$orientation eq "R0"} {
      set top_row [expr {$core_y + (([$sram_box yMin] - $halo - $core_y) / $row_height - 1) * $row_height}]
      set y [expr {$top_row - ($index % 2) * $row_height}]
    } else {
      set y [expr {$core_y + (($pin_y - $core_y) / $row_height) * $row_height}]
    }
    incr index
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if {![$load isInputSignal] || ![[$flop getMaster] isSequential]} {
        continue
      }
      if {$orientation eq "R0"} {
        set left [expr {(($pin_x - [[$flop getMaster] getWidth] / 2) / $site_width) * $site_width}]
      } else {
        set left [expr {$core_x + (([$sram_box xMax] + $halo - $core_x + $site_width - 1) / $site_width) * $site_width}]
      }
      $flop setOrient [row_orientation $block $y]
      $flop setLocation $left $y
      $flop setPlacementStatus FIRM
      incr fixed
    }
  }
}
puts "read data registers fixed in front of their pins: $fixed"

# Global placement
# Timing-driven placement buffers the netlist as it goes, and only its
# passes below 20% overflow keep their buffers. Trees from the early passes
# are built around cells that are still heaped, and they leave the channels
# more crowded and many trees for setup repair to rebuild.
set_routing_layers -signal Metal2-Metal5

# Drain arbiter spread along its channel
# Packed at the channel's mouth, the arbiter's own wires and those from the
# crossing overflow its upright tracks there. Two sites on each side of
# every cell of the group spread it further north. With one, the gcell at the
# north-eastern tile's edge just north of the crossing ended one track over.
set_placement_padding -instances [get_cells [lmap inst [[$block findGroup drain_path] getInsts] {$inst getName}]] -left 2 -right 2

global_placement -timing_driven -density 0.60 -keep_resize_below_overflow 0.2

release_port_buffers $block

# Tie cells shared
source flow/common/ties.tcl
share_ties $block sg13g2_tielo L_LO 8 30.0
share_ties $block sg13g2_tiehi L_HI 8 30.0

# Planned trees
# Scan enable reaches every flop, clock gate and tile, the core reset every
# flop that has one and the tiles; both trees are built from the placed
# loads.
foreach net $tree_roots {
  $net setDoNotTouch 0
}
plan_tree $block $scan_root scan_tree {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set index 0
foreach net $reset_roots {
  plan_tree $block $net reset_tree_$index {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
  incr index
}

# Regions released
# The regions have placed their cells. Repair and clock buffers join no
# region, and the legalizer would push every one that lands inside a region
# out of it, up to 600 um away into the channels, so the regions go now.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Repair
# The kit allows 2.5 ns slews, at which the reset and scan enable trees come
# out as long chains of weak buffers that miss recovery by a nanosecond. The
# repair aims at 0.6 ns instead, which only the layout sees.
estimate_parasitics -placement
set_max_transition 0.6 [current_design]
repair_design
repair_timing -setup -setup_margin 0.1

# Legal placement
detailed_placement
check_placement -verbose
global_connect

# Supply pins connected
# Each supply pin of every cell and macro is on a supply net of its kind, and
# each net's grid reaches all of them.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Slack at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_design_area

# Slack in functional mode, scan enable held low as sign-off holds it
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 3 -format end

write_db $::env(BUILD_DIR)/05_place.odb
write_def $::env(BUILD_DIR)/05_place.def
write_verilog $::env(BUILD_DIR)/05_place.v
