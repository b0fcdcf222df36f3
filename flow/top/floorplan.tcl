# Top level floorplan: die, rows, keep-out, macros and pins

source flow/common/lef.tcl
read_lef $::env(TILE_LEF)
source flow/common/kit.tcl
source flow/common/corner_wires.tcl
set_corner_wire_estimates $::env(KIT_DIR)/setRC.tcl
source flow/common/constraints.tcl
read_verilog $::env(NETLIST)
link_design sunflower_pca
read_constraints $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]

# Sizes from the abstracts
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no abstract for $name"
  }
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
lassign [master_size rotation_tile] tile_side tile_height
if {$tile_side != $tile_height} {
  error "rotation_tile is $tile_side by $tile_height um, not square"
}
lassign [master_size RM_IHPSG13_1P_256x64_c2_bm_bist] block_buffer_width block_buffer_height

# Grids
# The margin is a whole number of sites (0.48 um) and of rows (3.78 um, nine
# horizontal tracks), so rows and cell pins fall on the tracks.
proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}
set site_width 0.48
set row_height 3.78
set track_pitch 0.42
set margin 30.24
set halo 40.0
set channel 40.0
set corridor 40.0

# Die
# The tile array fills the south-east of the core; the channel between the
# northern tiles must pass east of the keep-out, whose east edge lies at
# 0.6 W, so W >= (m + T + 40) / 0.4 (design review R5). West of the array
# the column holds the two block buffers standing and the input logic,
# projector and register port beside them; its width of 489.92 um is the
# choice that the outlines compared in the specification's Floorplan section
# make, and TOP_WIDTH sets the die's width for such a comparison. The height holds the tile array,
# its channel, the corridor and the keep-out. W is rounded to 2.4 um so that
# W/5 and the keep-out edges lie on the 5 nm grid and on the site grid.
set least_width [expr {($margin + $tile_side + $channel) / 0.4}]
set column 489.92
set width [expr {2 * $margin + $column + 2 * $tile_side + $channel}]
if {[info exists ::env(TOP_WIDTH)] && $::env(TOP_WIDTH) ne ""} {
  set width $::env(TOP_WIDTH)
}
set width [snap_up $width 2.4]
if {$width < $least_width} {
  error [format "a die %.2f um wide puts the keep-out over the channel between the northern tiles (at least %.2f um)" \
    $width $least_width]
}
set keepout_side [expr {$width / 5}]
set height [expr {2 * $margin + 2 * $tile_side + $channel + $corridor + $keepout_side}]
set height [expr {2 * $margin + [snap_up [expr {$height - 2 * $margin}] $row_height]}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source flow/common/tracks.tcl
make_tracks TopMetal1
puts [format "die %.2f x %.2f um, tile %.2f um, keep-out %.2f um" $width $height $tile_side $keepout_side]

# Process monitor keep-out
# The monitor's analog lines run straight up to the pads, so the square is
# closed to cells and to wires and vias on every layer.
set keepout_box [list [expr {0.4 * $width}] [expr {$height - $keepout_side}] [expr {0.6 * $width}] $height]
lassign [lmap value $keepout_box {ord::microns_to_dbu $value}] keepout_x0 keepout_y0 keepout_x1 keepout_y1
odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
  }
}

# Rows stop a site short of the keep-out. Ending at its edge, their Metal1
# rails would touch it and a cell's n-well, which reaches 0.24 um past its
# outline, would cross into it. A row whose top comes within 1 um of the
# keep-out's bottom is cut too, since the grid cannot reach its upper rail
# there.
set rail_clearance [ord::microns_to_dbu 1.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] + $rail_clearance <= $keepout_y0 || [$box xMax] <= $keepout_x0 || [$box xMin] >= $keepout_x1} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orientation [$row getOrient]
  set pitch [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  set west_sites [expr {($keepout_x0 - $row_x) / $pitch - 1}]
  set east_x [expr {$row_x + (($keepout_x1 - $row_x + $pitch - 1) / $pitch + 1) * $pitch}]
  set east_sites [expr {([$box xMax] - $east_x) / $pitch}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $row_x $row_y $orientation HORIZONTAL $west_sites $pitch
  odb::dbRow_create $block ${name}_east $site $east_x $row_y $orientation HORIZONTAL $east_sites $pitch
}

source flow/top/macros.tcl

# Buffers and tie cells
# The buffers of synthesis were chosen without places and go; placement and
# repair put their own in by distance. Each SRAM has about 200 test and mask
# pins tied to constants, and every flop without a reset has its reset pin
# tied high. Shared tie cells send those wires across the die, and out of
# the strip between the block buffers, where the few tracks past the lower
# buffer are needed for data. Every tied pin gets a tie cell of its own,
# ahead of the regions, which then place each one beside its pin.
remove_buffers
repair_tie_fanout -separation 1 sg13g2_tielo/L_LO
repair_tie_fanout -separation 1 sg13g2_tiehi/L_HI

source flow/top/regions.tcl
source flow/top/pins.tcl

write_db $::env(BUILD_DIR)/01_floorplan.odb
write_def $::env(BUILD_DIR)/01_floorplan.def
