# The end of a repair round: diodes with their routes, fill and supplies,
# on the round's routed checkpoint, sourced by eco_repair_antennas.tcl. It
# expects the design loaded and the variables round and stem set.
# An antenna round's detailed route stops after IPRX_ANTENNA_ROUTE_ITERATIONS
# iterations.
# ANTENNAS
# Each round of diodes is routed again, up to the flow's repair limit.
# Every placed cell is locked while the diodes go in, so that the legalizer
# places the diodes and nothing else. (On run I it had moved only diodes
# without the lock too: the lock did not change the stalled routes below.)
# On run I the route after the diodes stalled for over 90 minutes in one
# worker of its fifth iteration when it ran in the same session as the
# round's first route (round 2: 5,918 violations after its first pass;
# ECO 1: 3,683, at 8 threads). Run in a new session from the routed
# checkpoint (ECO 1 at 4 threads), it began with 989 and ended with none;
# round 2 at 10 threads began with 1,516 and ended with none after four.
proc iprx_place_diodes {margin} {
  set block [ord::get_db_block]
  set locked {}
  set where [dict create]
  foreach inst [$block getInsts] {
    dict set where [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas -ratio_margin $margin
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set new 0
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $where $name]} {
      incr new
    } elseif {[dict get $where $name] ne [$inst getLocation]} {
      incr moved
    }
  }
  puts "eco repair: $new diodes placed with [llength $locked] cells locked, $moved cells moved"
}
for {set antenna 0} {$antenna < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr antenna} {
  if {[check_antennas] == 0} {
    break
  }
  iprx_place_diodes $::env(IPRX_ANTENNA_MARGIN)
  detailed_route -output_drc ${stem}_route_drc.rpt -droute_end_iter $::env(IPRX_ANTENNA_ROUTE_ITERATIONS) \
    -verbose 1
}
check_antennas -report_file ${stem}_antenna.rpt

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
