# The platform's tracks miss the cells' pin grid, which slows routing. These
# follow the sites (0.48 um) and rows (0.42 um) on Metal1 to Metal5.
# Metal2's tracks across start IPRX_METAL2_Y_OFFSET up, so that they cross
# the pin edges of the flipped SRAM tier too (metal2_tracks.tcl).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set y_offset 0.0
  if {$layer eq "Metal2"} {
    set y_offset $::env(IPRX_METAL2_Y_OFFSET)
  }
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
