source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set plan [iprx_plan_macros \
  [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
  [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]

# The lower-left corner of the placed outline is set, whatever the orientation,
# on the manufacturing grid.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
dict for {name place} $plan {
  lassign $place x y orient
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  set x [expr {round([ord::microns_to_dbu $x] / double($grid)) * $grid}]
  set y [expr {round([ord::microns_to_dbu $y] / double($grid)) * $grid}]
  $inst setLocation [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]
  $inst setPlacementStatus FIRM
  puts [format "macro %-60s %9.3f %9.3f %s" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orient]
}

# The placer keeps these as they are.
set ::env(RTLMP_ARGS) "-halo_width [iprx_plan_get halo] -halo_height [iprx_plan_get halo]"
