# Rotation tile floorplan

source flow/common/lef.tcl
source flow/common/kit.tcl
source flow/common/constraints.tcl
read_verilog $::env(NETLIST)
link_design rotation_tile
read_constraints $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell area at the start of placement
# The scan swap after the floorplan widens every flop to its scan twin, and
# placement begins by removing the buffers of synthesis, so the tile is sized
# for the netlist that placement starts from.
source flow/common/scan_twins.tcl
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sg13g2_buf_* $name]} {
    continue
  }
  if {[dict exists $scan_twins $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Die and core
# The die side is a multiple of both track pitches (0.48 um across, 0.42 um
# up), so that the mirrored copies in the top keep their pins on tracks. The
# margins are whole sites across and whole rows up.
set utilization 0.58
set pitch_step 3.36
set margin_x 10.08
set margin_y 11.34
set core_side [expr {sqrt($cell_area / $utilization)}]
set side [expr {$pitch_step * ceil(($core_side + 2 * $margin_y) / $pitch_step)}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $side $side] \
  -core_area [list $margin_x $margin_y [expr {$side - $margin_x}] [expr {$side - $margin_y}]]
source flow/common/tracks.tcl

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts [format "tile side %.2f um, cell area at the start of placement %.0f um2, starting utilization %.2f%%" \
  $side $cell_area [expr {100.0 * $cell_area / $row_area}]]

# Pins
# In R0 the tile is the south-west one of the array, so its inner edges are
# north and east, and every bus leaves near the north-east corner, where the
# channels meet. Buses run in order of their bits, two tracks apart, and the
# other three tiles see the same pins mirrored.
proc place_pin_row {edge layer distance step patterns} {
  set side [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
  foreach pattern $patterns {
    foreach name [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]] {
      if {$edge eq "north"} {
        set location [list [expr {$side - $distance}] $side]
      } else {
        set location [list $side [expr {$side - $distance}]]
      }
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      set distance [expr {$distance + $step}]
    }
  }
  return $distance
}

set north_step 0.96
set east_step 0.84
set group_gap 10.08

# North edge: direction buses next to the corner, then samples
set distance 20.16
set distance [place_pin_row north Metal2 $distance $north_step {dir_out_valid* dir_out_bits* dir_out_row* dir_out_parity}]
set distance [place_pin_row north Metal2 [expr {$distance + $group_gap}] $north_step {dir_in_valid* dir_in_bits* dir_in_row* dir_in_parity}]
set distance [place_pin_row north Metal2 [expr {$distance + $group_gap}] $north_step {smp_sync smp_valid smp_first smp_last smp_parity smp_data*}]

# East edge: clock, reset, drain, scan and tile number
# The drain port faces the vertical channel, where the arbiter sits, so that
# its 34 wires leave the crowded crossing of the two channels.
set distance 20.16
set distance [place_pin_row east Metal3 $distance $east_step {clk}]
set distance [place_pin_row east Metal3 [expr {$distance + $group_gap}] $east_step {rst_n}]
set distance [place_pin_row east Metal3 [expr {$distance + $group_gap}] $east_step {drn_ready drn_valid drn_data*}]
set distance [place_pin_row east Metal3 [expr {$distance + $group_gap}] $east_step {scan_en test_mode scan_in* scan_out*}]
set distance [place_pin_row east Metal3 [expr {$distance + $group_gap}] $east_step {tile_id*}]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the edge"
  }
}

write_db $::env(BUILD_DIR)/01_floorplan.odb
write_def $::env(BUILD_DIR)/01_floorplan.def
