source [file join [file dirname [info script]] floorplan_plan.tcl]

# ROWS
# IHP needs no taps. Rows stop a halo short of each macro. A column gap too
# narrow for useful rows is closed, as is the gap between back-to-back tiers.
set halo [iprx_plan_get halo]
set gap [iprx_plan_get column_gap]
set halo_x [expr {$gap < 5 * $halo ? max($halo, $gap / 2.0) : $halo}]
cut_rows -halo_width_x $halo_x -halo_width_y $halo

source [file join [file dirname [info script]] blockages.tcl]
