# Routing tracks
# The kit's own tracks miss the cell grid. These follow the site width
# (0.48 um) across and a ninth of the row height (0.42 um) up, on every
# routing layer, which also routes faster.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
