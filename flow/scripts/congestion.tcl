source [file join [file dirname [info script]] floorplan_plan.tcl]

read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# GLOBAL ROUTE
# Only for congestion: the routes are not kept.
set report $::env(REPORTS_DIR)/3_congestion.rpt
global_route -congestion_report_file $report.markers -congestion_iterations 5 -allow_congestion -verbose

# CHANNELS
set block [ord::get_db_block]
set roles [iprx_macro_roles]
proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]
lassign [box_of [lindex [dict get $roles media] 0]] west_x top_y0
lassign [box_of [lindex [dict get $roles media] 3]] - - - middle_y1
lassign [box_of [lindex [dict get $roles fec] 0]] - fec_y0
lassign [box_of [lindex [dict get $roles media] 2]] - - east_x
set banks {}
foreach name [concat [dict get $roles media] [dict get $roles fec]] {
  lappend banks [box_of $name]
}
set regions [list \
  "over the banks" {} \
  "channel A" [list $west_x $middle_y1 $east_x $top_y0] \
  "channel B" [list [$core xMin] [$core yMin] [$core xMax] $fec_y0] \
  "west strip" [list [$core xMin] $fec_y0 $west_x [$core yMax]] \
  "east strip" [list $east_x $fec_y0 [$core xMax] [$core yMax]] \
  "column gaps" [list $west_x $fec_y0 $east_x [$core yMax]]]

proc region_of {x y banks regions} {
  foreach box $banks {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return "over the banks"
    }
  }
  foreach {name box} $regions {
    if {![llength $box]} {
      continue
    }
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $name
    }
  }
  return "outside the core"
}

# Each marker of the report is one congested cell and direction.
set file [open $report.markers]
set text [read $file]
close $file
set pattern {violation type: (\w+) congestion[^\n]*\n[^\n]*\n[^\n]*overflow:(\d+)[^\n]*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)}
set cells [dict create]
set overflow [dict create]
foreach {- direction excess x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
  set where [region_of [ord::microns_to_dbu [expr {($x0 + $x1) / 2.0}]] \
    [ord::microns_to_dbu [expr {($y0 + $y1) / 2.0}]] $banks $regions]
  dict incr cells "$where,$direction"
  dict incr overflow "$where,$direction" $excess
}

set file [open $report w]
puts $file [format "%-18s %24s %24s" "" "horizontal" "vertical"]
puts $file [format "%-18s %12s %11s %12s %11s" region "cells" overflow "cells" overflow]
foreach {name box} [concat $regions [list "outside the core" {}]] {
  set line [format "%-18s" $name]
  foreach direction {Horizontal Vertical} {
    set key "$name,$direction"
    append line [format " %12d %11d" \
      [expr {[dict exists $cells $key] ? [dict get $cells $key] : 0}] \
      [expr {[dict exists $overflow $key] ? [dict get $overflow $key] : 0}]]
  }
  puts $file $line
}
close $file
puts [exec cat $report]
