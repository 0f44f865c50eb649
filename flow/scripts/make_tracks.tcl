# ----------------------------------------------------------------------------
# make_tracks.tcl  Routing tracks on the cell grid
# ----------------------------------------------------------------------------

# Signal layers at the cell pitches, 0.48 um across and 0.42 um upright,
# because the platform's own tracks miss the pins of the cells.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Supply layers
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00
