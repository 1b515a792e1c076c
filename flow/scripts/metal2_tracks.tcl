# METAL2 TRACKS ACROSS
# The detailed router reaches an SRAM's Metal2 pin on a Metal2 track, either
# upright (0.48 um apart) or across (the row grid, 0.42 um from 0). The
# middle tier's banks are flipped (FS), so their pins lie 1,381.90 to
# 1,382.16 um high, between two tracks across. 160 pins of each of those
# banks then met no Metal2 track at all (DRT-0418 in runs D to E2), and the
# router reached them from Metal5 through the banks' Metal4 supply bars: the
# band of shorts at the middle tier's pin edge. Tracks across offset by
# IPRX_METAL2_Y_OFFSET (0.10 to 0.16 um) cross the pin edges of all three
# tiers. A database whose Metal2 tracks start elsewhere gets new ones; one
# that is already routed keeps its own.
set iprx_metal2 [[ord::get_db_tech] findLayer Metal2]
set iprx_metal2_grid [[ord::get_db_block] findTrackGrid $iprx_metal2]
set iprx_metal2_offset [expr {round($::env(IPRX_METAL2_Y_OFFSET) * [[ord::get_db_block] getDbUnitsPerMicron])}]
set iprx_metal2_pitch [expr {round(0.42 * [[ord::get_db_block] getDbUnitsPerMicron])}]
set iprx_metal2_origin ""
if {$iprx_metal2_grid ne "NULL" && [$iprx_metal2_grid getNumGridPatternsY] > 0} {
  set iprx_metal2_origin [lindex [$iprx_metal2_grid getGridPatternY 0] 0]
}
set iprx_routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set iprx_routed 1
    break
  }
}
if {$iprx_routed} {
  puts "metal2 tracks: the database is routed, its Metal2 tracks stay (y from $iprx_metal2_origin)"
} elseif {$iprx_metal2_origin ne "" && $iprx_metal2_origin % $iprx_metal2_pitch == $iprx_metal2_offset} {
  puts "metal2 tracks: y from $iprx_metal2_origin already"
} else {
  if {$iprx_metal2_grid ne "NULL"} {
    odb::dbTrackGrid_destroy $iprx_metal2_grid
  }
  make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset $::env(IPRX_METAL2_Y_OFFSET) -y_pitch 0.42
  puts "metal2 tracks: y from $::env(IPRX_METAL2_Y_OFFSET) um, was $iprx_metal2_origin"
}
