# Tiles and SRAMs, sourced by the floorplan

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

# Tile array
# The tiles sit in the south-east corner of the core as a 2x2 array (R0
# south-west, MY south-east, MX north-west, R180 north-east), turned so that
# each tile's pins lie on its two edges at the middle of the array, where the
# direction OR, the sample bus and the drain arbiter are placed. The channels
# are snapped down to the site and track grids, so they never exceed 40 um.
set tiles [instances_of rotation_tile]
if {[llength $tiles] != 4} {
  error "expected four rotation_tile instances, found [llength $tiles]"
}
set east_x [snap_down [expr {$width - $margin - $tile_side}] $site_width]
set west_x [snap_up [expr {$east_x - $channel - $tile_side}] $site_width]
set south_y $margin
set north_y [snap_down [expr {$south_y + $tile_side + $channel}] $track_pitch]
foreach tile $tiles x [list $west_x $east_x $west_x $east_x] y [list $south_y $south_y $north_y $north_y] \
    orientation {R0 MY MX R180} {
  place_macro -macro_name $tile -location [list $x $y] -orientation $orientation -exact
}
set array_top [expr {$north_y + $tile_side}]

# Block buffers standing at the west edge
# Turned by R90, a 256x64 buffer stands 784.48 um tall and 118.78 um wide,
# with the pins of its south edge now on its east edge, facing the input
# logic of the west column. The two stand one above the other against the
# west edge of the core, the lower one at the south edge and the upper one at
# the north edge; the pixel pins enter the west edge in the gap between them.
set block_buffers [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $block_buffers] != 2} {
  error "expected two block buffers, found [llength $block_buffers]"
}
set block_x $margin
set block_right [expr {$block_x + $block_buffer_height}]
set lower_block_y [snap_up $margin $track_pitch]
set upper_block_y [snap_down [expr {$height - $margin - $block_buffer_width}] $track_pitch]
set block_gap [expr {$upper_block_y - $lower_block_y - $block_buffer_width}]
if {$block_gap < $halo} {
  error [format "the block buffers leave a gap of %.2f um between them, less than a halo" $block_gap]
}
foreach buffer $block_buffers y [list $upper_block_y $lower_block_y] {
  place_macro -macro_name $buffer -location [list $block_x $y] -orientation R90 -exact
}
if {$block_right + $halo >= $west_x - $halo} {
  error "the block buffers and their halos reach the tile array"
}

# Drain buffers flat at the north edge east of the keep-out
# Only the drain buffers stand beside the keep-out, stacked at the north edge
# of the core with their pins facing south, and the strip between them as
# wide as both halos plus 40 um, for the registers that face the upper
# buffer's pins. The east edge stays free for the stream pins. The channel
# between the keep-out and the buffers carries every wire from the corridor
# to the strip and the north-east. It is 20 um wider than a halo and held
# free of cells, since at a halo's width its mouth runs over at global
# route.
lassign [master_size RM_IHPSG13_1P_256x32_c2_bm_bist] drain_buffer_width drain_buffer_height
set drain_gap [expr {2 * $halo + 40.0}]
set upper_y [snap_down [expr {$height - $margin - $drain_buffer_height}] $track_pitch]
set lower_y [snap_down [expr {$upper_y - $drain_gap - $drain_buffer_height}] $track_pitch]
if {$lower_y - $halo < $array_top} {
  error "the lower drain buffer's halo reaches the tile array"
}
set drain_channel 20.0
set drain_x [snap_up [expr {0.6 * $width + $halo + $drain_channel}] $site_width]
set drain_buffers [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $drain_buffers] != 2} {
  error "expected two drain buffers, found [llength $drain_buffers]"
}
if {$drain_x + $drain_buffer_width + $halo > $width - $margin} {
  error "the drain buffers and their halos do not fit east of the keep-out"
}
foreach buffer $drain_buffers y [list $upper_y $lower_y] {
  place_macro -macro_name $buffer -location [list $drain_x $y] -orientation R0 -exact
}

# Rows and halos
# The rows are cut at every macro. An SRAM's halo is a placement blockage, so
# that its pins keep room for their wires; at the core's edge it lies in the
# margin.
cut_rows
set halo_dbu [ord::microns_to_dbu $halo]
foreach buffer [concat $block_buffers $drain_buffers] {
  set box [[$block findInst $buffer] getBBox]
  set west [expr {$buffer in $drain_buffers ? [ord::microns_to_dbu [expr {$halo + $drain_channel}]] : $halo_dbu}]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $west}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}
