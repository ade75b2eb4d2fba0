# Routing tracks on the cells' grid

# Vertical tracks on the 0.48 um site pitch and horizontal ones on a ninth of the 3.78 um row, on Metal1 to
# Metal5, so that pin access needs no off-track jogs. The platform's pitches miss that grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# TopMetal1 at its width plus spacing (1.64 + 1.64 um). The technology LEF's pitch of 2.28 um is less than
# that, so global routing counted 40% more TopMetal1 tracks than a wire can use, and detailed routing was
# left with shorts between neighbouring TopMetal1 wires over the SRAMs.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
