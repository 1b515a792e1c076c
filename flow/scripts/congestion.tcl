source [file join [file dirname [info script]] floorplan_plan.tcl]

read_db $::env(IPRX_CONGESTION_DB)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# GLOBAL ROUTE
# Only for congestion: the routes are not kept. The overflow of each layer is
# in the router's final report in the log.
global_route -congestion_iterations 5 -allow_congestion -verbose

# REGIONS
set block [ord::get_db_block]
set roles [iprx_macro_roles]
proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set core [$block getCoreArea]
lassign [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
  [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]] core_x0 core_y0 core_x1 core_y1
lassign [box_of [lindex [dict get $roles media] 0]] west_x top_y0
lassign [box_of [lindex [dict get $roles media] 3]] - - - middle_y1
lassign [box_of [lindex [dict get $roles fec] 0]] - fec_y0
lassign [box_of [lindex [dict get $roles media] 2]] - - east_x
set banks {}
foreach name [concat [dict get $roles media] [dict get $roles fec]] {
  lappend banks [box_of $name]
}
set regions [list \
  "channel A" [list $west_x $middle_y1 $east_x $top_y0] \
  "channel B" [list $core_x0 $core_y0 $core_x1 $fec_y0] \
  "west strip" [list $core_x0 $fec_y0 $west_x $core_y1] \
  "east strip" [list $east_x $fec_y0 $core_x1 $core_y1] \
  "column gaps" [list $west_x $fec_y0 $east_x $core_y1]]
set names [list "over the banks" {*}[dict keys $regions] "outside the core"]

proc region_of {x y banks regions} {
  foreach box $banks {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return "over the banks"
    }
  }
  foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $name
    }
  }
  return "outside the core"
}

# USAGE BY REGION AND LAYER
# The router's congestion markers stop at 20,000, so each layer's usage map is
# read instead: every routing cell with its usage in percent of its capacity.
set layers {Metal2 Metal3 Metal4 Metal5}
set cells [dict create]
set over [dict create]
foreach layer $layers {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  set path $::env(REPORTS_DIR)/3_congestion_$layer.csv
  gui::dump_heatmap Routing $path
  set file [open $path]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 usage
    set where [region_of [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $banks $regions]
    dict incr cells "$where,$layer"
    if {$usage > 100.0} {
      dict incr over "$where,$layer"
    }
  }
  close $file
}

set report $::env(REPORTS_DIR)/3_congestion.rpt
set file [open $report w]
puts $file "Routing cells over capacity, by region and layer\n"
set header [format "%-18s %8s" region cells]
foreach layer $layers {
  append header [format " %8s" $layer]
}
puts $file $header
foreach name $names {
  set line [format "%-18s %8d" $name \
    [expr {[dict exists $cells "$name,Metal2"] ? [dict get $cells "$name,Metal2"] : 0}]]
  foreach layer $layers {
    append line [format " %8d" [expr {[dict exists $over "$name,$layer"] ? [dict get $over "$name,$layer"] : 0}]]
  }
  puts $file $line
}
close $file
puts [exec cat $report]
exit
