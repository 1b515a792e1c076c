# LAYERS
# The global router closes the top routing layer over a macro that obstructs
# the layer below it, so with Metal5 on top no signal could cross an SRAM.
# TopMetal1 is therefore in the global router's range without capacity, which
# opens Metal5 over the SRAMs. Detailed routing stops at Metal5, and the
# router's report must show no demand on TopMetal1.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1

# Metal2's tracks across must cross every SRAM pin edge; a database from
# before that rule gets new ones here, unless it is routed.
source [file join [file dirname [info script]] metal2_tracks.tcl]

# Metal5 stays out of a strip along each bank's pin edge (pin_edge_keepout.tcl).
source [file join [file dirname [info script]] pin_edge_keepout.tcl]

# Cell pins crowd Metal2, so global routing leaves room there for detailed
# routing. These are set only now, or the placer would inflate cells for them.
# Channel A's horizontal wiring needs Metal3 at 0.15 and Metal5 in full:
# with 0.3 and 0.1 it overflowed, and the router then stepped nets over the
# bank edges to reach Metal5 across the SRAMs, where the banks leave Metal4
# no capacity (822 of run D's 1,336 overflow), and the detailed router shorted
# them against the SRAMs' Metal4 supply bars.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 1.0

# Metal5 over the turned SRAMs is open only between the grid's via pads.
if {$::env(IPRX_TURNED_METAL5)} {
  source [file join [file dirname [info script]] turned_sram_metal5.tcl]
}

# METAL4 OVER THE SRAMS
# A Metal4 obstruction over each SRAM (run E2) closed the gaps between the
# SRAMs' Metal4 supply bars at the pin edge, and the detailed router then
# shorted against the obstruction itself (71 of 256 violations after eight
# passes, with 70 more against the bars). The bars alone, as the LEF draws
# them, are the router's obstacles: an obstruction left in a database from
# that run is removed.
set metal4 [[[ord::get_db] getTech] findLayer Metal4]
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
set removed 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $metal4 &&
      "[$box xMin] [$box yMin] [$box xMax] [$box yMax]" in $macro_boxes} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "route layers: Metal4 obstruction removed from $removed SRAMs"

# CLOCK NET RULES
# The tree builder gives 2,687 clock nets a wider spacing rule. The global
# router then gave those rules up one net at a time, each followed by a new
# round of congestion passes, and had not finished after an hour. Clock nets
# are routed with the default rule.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "route layers: default rule on $ruled clock nets"

# INCREMENTAL ROUTES
# The flow's incremental routes after repair stop on any overflow that the
# first route left (GRT-0116), so they get the same allowance.
rename global_route iprx_stock_global_route
proc global_route {args} {
  if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  iprx_stock_global_route {*}$args
}

# ANTENNA MARGIN
# The flow calls repair_antennas without a ratio margin. Diodes are placed
# for IPRX_ANTENNA_MARGIN percent below the ratio, since detailed routing
# moves the wires again.
if {[info commands iprx_stock_repair_antennas] eq ""} {
  rename repair_antennas iprx_stock_repair_antennas
  proc repair_antennas {args} {
    if {"-ratio_margin" ni $args} {
      lappend args -ratio_margin $::env(IPRX_ANTENNA_MARGIN)
    }
    iprx_stock_repair_antennas {*}$args
  }
}

# LEGALIZATION LIMITS
# Repair after global routing legalizes its buffers with the stock
# displacement limit, and two long-wire buffers in the full north-west corner
# of the west strip failed there (DPL-0036). They get the placement limits.
rename detailed_placement iprx_stock_detailed_placement
proc detailed_placement {args} {
  iprx_stock_detailed_placement -max_displacement $::env(IPRX_MAX_DISPLACEMENT) {*}$args
}

