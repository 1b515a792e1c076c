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
  # DIODE NAMES
  # repair_antennas names its diodes ANTENNA_<n> from a counter that starts
  # at the first free index and then counts on without looking; where an
  # ECO removed a diode below the highest index, the counter reaches a name
  # in use, the new instance is NULL, and the tool crashed in setDiodeLoc
  # (signal 11, ECO 2 on run I after base round 2, whose patch removed 74
  # cells). The existing diodes are held under another name during the call
  # and get their names back after it; the new ones are then numbered on
  # from the highest existing index.
  set held {}
  set top 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^ANTENNA_([0-9]+)$} $name -> index]} {
      set top [expr {max($top, $index)}]
      if {![$inst rename "iprx_held_$name"]} {
        error "eco repair: could not hold diode $name"
      }
      lappend held [list $inst $name]
    }
  }
  repair_antennas -ratio_margin $margin
  set fresh {}
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> index]} {
      lappend fresh [list $index $inst]
    }
  }
  foreach entry [lsort -integer -index 0 $fresh] {
    [lindex $entry 1] rename "iprx_fresh_[lindex $entry 0]"
  }
  foreach entry $held {
    lassign $entry inst name
    if {![$inst rename $name]} {
      error "eco repair: could not restore diode $name"
    }
  }
  foreach entry [lsort -integer -index 0 $fresh] {
    incr top
    if {![[lindex $entry 1] rename "ANTENNA_$top"]} {
      error "eco repair: could not name new diode ANTENNA_$top"
    }
  }
  puts "eco repair: [llength $held] diodes kept their names, [llength $fresh] new ones numbered up to ANTENNA_$top"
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
