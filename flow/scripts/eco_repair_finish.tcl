# The end of a repair round (eco_repair.tcl): diodes with their routes,
# fill and supplies, on the routed database. eco_repair_resume.tcl runs it
# alone on the round's routed checkpoint. It expects the design loaded and
# the variables round and stem set.
# An antenna round's detailed route stops after IPRX_ANTENNA_ROUTE_ITERATIONS
# iterations.
# ANTENNAS
# Each round of diodes is routed again, up to the flow's repair limit.
# Every placed cell is locked while the diodes go in, so that the legalizer
# puts each diode on a free site and moves no routed cell. Unlocked, it
# moved the diodes' neighbours off their wires: on ECO 1's routed checkpoint
# (run I) the route after 67 diodes then began with 3,683 violations and
# stalled in one worker in its fifth iteration; locked, it began with 989.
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
