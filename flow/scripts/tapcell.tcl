source [file join [file dirname [info script]] floorplan_plan.tcl]

# IHP needs no taps. Rows stop a halo short of each macro, which also closes
# the 30 um gaps between bank columns and the gap between back-to-back tiers.
set halo [iprx_plan_get halo]
cut_rows -halo_width_x [expr {max($halo, [iprx_plan_get column_gap] / 2.0)}] -halo_width_y $halo
