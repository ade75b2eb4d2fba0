# Routing tracks on the cells' grid

# Vertical tracks on the 0.48 um site pitch and horizontal ones on a ninth of the 3.78 um row, on Metal1 to
# Metal5, so that pin access needs no off-track jogs. The platform's pitches miss that grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
