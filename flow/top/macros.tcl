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
# TOP_ARRAY=center, a variant kept for comparison, centres the array across
# the die and leaves a column on each side.
set array_side [expr {[info exists ::env(TOP_ARRAY)] ? $::env(TOP_ARRAY) : "east"}]
set east_x [snap_down [expr {$width - $margin - $tile_side}] $site_width]
if {$array_side eq "center"} {
  set east_x [snap_down [expr {($width + $channel) / 2}] $site_width]
} elseif {$array_side ne "east"} {
  error "TOP_ARRAY is east or center, not $array_side"
}
set west_x [snap_up [expr {$east_x - $channel - $tile_side}] $site_width]
set south_y $margin
set north_y [snap_down [expr {$south_y + $tile_side + $channel}] $track_pitch]
foreach tile $tiles x [list $west_x $east_x $west_x $east_x] y [list $south_y $south_y $north_y $north_y] \
    orientation {R0 MY MX R180} {
  place_macro -macro_name $tile -location [list $x $y] -orientation $orientation -exact
}
set array_top [expr {$north_y + $tile_side}]

# SRAM rows
# Each side of the keep-out holds two buffers stacked at the north edge of the
# core, pins facing south. Between the two stands a strip as wide as both
# halos plus 40 um, for the registers that face the upper buffer's pins.
set sram_gap [expr {2 * $halo + 40.0}]
set upper_y [snap_down [expr {$height - $margin - $block_buffer_height}] $track_pitch]
set lower_y [snap_down [expr {$upper_y - $sram_gap - $block_buffer_height}] $track_pitch]

# Block buffers west of the keep-out
# Their halos end exactly at the keep-out. The rounding of the die width
# leaves 0.64 um to spare, and at the keep-out that would be one site in each
# row, where a lone filler breaks the kit's least pSD area; at the west edge
# of the core the halo covers it.
set block_buffers [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $block_buffers] != 2} {
  error "expected two block buffers, found [llength $block_buffers]"
}
set block_x [expr {0.4 * $width - $halo - $block_buffer_width}]
if {$block_x < $margin} {
  error "the block buffers and their halos do not fit west of the keep-out"
}
foreach buffer $block_buffers y [list $upper_y $lower_y] {
  place_macro -macro_name $buffer -location [list $block_x $y] -orientation R0 -exact
}

# Drain buffers beside the keep-out, leaving the east edge to the stream pins
set drain_x [snap_up [expr {0.6 * $width + $halo}] $site_width]
set drain_buffers [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $drain_buffers] != 2} {
  error "expected two drain buffers, found [llength $drain_buffers]"
}
lassign [master_size RM_IHPSG13_1P_256x32_c2_bm_bist] drain_buffer_width
if {$drain_x + $drain_buffer_width > $width - $margin} {
  error "the drain buffers do not fit east of the keep-out"
}
foreach buffer $drain_buffers y [list $upper_y $lower_y] {
  place_macro -macro_name $buffer -location [list $drain_x $y] -orientation R0 -exact
}

# Rows and halos
# The rows are cut at every macro. An SRAM's halo is a placement blockage, so
# that its pins keep room for their wires.
cut_rows
set halo_dbu [ord::microns_to_dbu $halo]
foreach buffer [concat $block_buffers $drain_buffers] {
  set box [[$block findInst $buffer] getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}
