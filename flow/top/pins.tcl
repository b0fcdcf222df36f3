# Pin sides, sourced by the floorplan

proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_full_name $port}
}

# Pixel stream
# West edge, in the gap between the two standing block buffers, which take
# the rest of that edge; the input registers stand right behind it, between
# the buffers' pins.
set pixel_low [expr {$lower_block_y + $block_buffer_width + 5.0}]
set pixel_high [expr {$upper_block_y - 5.0}]
set_io_pin_constraint -pin_names [port_names pix_*] -region left:$pixel_low-$pixel_high

# Score and factor streams
# East edge, beside the drain buffers and the corridor.
set stream_low [expr {$array_top - 200.0}]
set stream_high [expr {$height - $margin}]
set_io_pin_constraint -pin_names [port_names {sco_* fac_*}] -region right:$stream_low-$stream_high

# Register port and the top's own chains
# South edge under the west column, east of the lower block buffer's halo,
# where the eigenvector registers stand.
set column_left [expr {$block_right + $halo}]
set column_right [expr {$west_x - 10.0}]
set_io_pin_constraint -pin_names [port_names {reg_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] \
  scan_out[0] scan_out[1] scan_out[2] scan_out[3]}] -region bottom:$column_left-$column_right

# Clock, reset and the tiles' chains
# South edge in the mouth of the channel between the two southern tiles, which
# leads straight to the middle of the array.
set tile_chains {}
for {set chain 4} {$chain < 20} {incr chain} {
  lappend tile_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set channel_left [expr {$west_x + $tile_side}]
set_io_pin_constraint -pin_names [port_names [concat {clk rst_n scan_en test_mode} $tile_chains]] \
  -region bottom:$channel_left-$east_x

place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -corner_avoidance 25 -min_distance 2 -min_distance_in_tracks
