# Soft blockages with a density limit over the column gaps and the channel
# mouths. Global placement fills them only up to that density, so the far-bank
# buses keep their tracks; detailed placement and repair ignore them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set roles [iprx_macro_roles]

proc iprx_macro_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc iprx_soft_blockage {x0 y0 x1 y1 density} {
  set core [[ord::get_db_block] getCoreArea]
  set x0 [expr {max($x0, [$core xMin])}]
  set y0 [expr {max($y0, [$core yMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set y1 [expr {min($y1, [$core yMax])}]
  if {$x1 <= $x0 || $y1 <= $y0} {
    return
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
  $blockage setSoft
  $blockage setMaxDensity $density
  incr ::iprx_blockages
}

set media [dict get $roles media]
set fec [dict get $roles fec]
lassign [iprx_macro_box [lindex $media 0]] - top_y0
lassign [iprx_macro_box [lindex $media 3]] - - - middle_y1
lassign [iprx_macro_box [lindex $fec 0]] - fec_y0
set mouth [ord::microns_to_dbu $::env(IPRX_MOUTH_LENGTH)]
set ::iprx_blockages 0

# COLUMN GAPS
# Each gap from channel B up to the north edge, and its mouths into channel A
# and channel B, which reach the mouth length along the channel on each side.
for {set column 0} {$column < 2} {incr column} {
  lassign [iprx_macro_box [lindex $media $column]] - - gap_x0
  lassign [iprx_macro_box [lindex $media [expr {$column + 1}]]] gap_x1
  iprx_soft_blockage $gap_x0 $top_y0 $gap_x1 [$core yMax] $::env(IPRX_GAP_DENSITY)
  iprx_soft_blockage $gap_x0 $fec_y0 $gap_x1 $middle_y1 $::env(IPRX_GAP_DENSITY)
  iprx_soft_blockage [expr {$gap_x0 - $mouth}] $middle_y1 [expr {$gap_x1 + $mouth}] $top_y0 \
    $::env(IPRX_MOUTH_DENSITY)
  iprx_soft_blockage [expr {$gap_x0 - $mouth}] [$core yMin] [expr {$gap_x1 + $mouth}] $fec_y0 \
    $::env(IPRX_MOUTH_DENSITY)
}

# CHANNEL ENDS
# Where channel A opens into the west and east strips.
lassign [iprx_macro_box [lindex $media 0]] west_x0
lassign [iprx_macro_box [lindex $media 2]] - - east_x1
iprx_soft_blockage [expr {$west_x0 - $mouth}] $middle_y1 [expr {$west_x0 + $mouth}] $top_y0 \
  $::env(IPRX_MOUTH_DENSITY)
iprx_soft_blockage [expr {$east_x1 - $mouth}] $middle_y1 [expr {$east_x1 + $mouth}] $top_y0 \
  $::env(IPRX_MOUTH_DENSITY)

puts "blockages: $::iprx_blockages soft blockages, gaps up to $::env(IPRX_GAP_DENSITY)%,\
  mouths up to $::env(IPRX_MOUTH_DENSITY)%"
