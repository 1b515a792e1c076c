# METAL5 OVER THE BANKS' PIN EDGES
# The detailed router's violations in runs E to F lay in the top 7 um of the
# middle tier's banks, at channel A (y = 1,375 to 1,382.2 um): Metal5
# segments of nets that run along channel A, placed on Metal5 tracks just
# inside the bank edge, and their Metal4 drops into the channel, which cross
# the banks' Metal4 supply pins there and short against them. The global
# router counts that strip's Metal5 as free, since its cells straddle the
# bank edge. A Metal5 obstruction along each bank's pin edge,
# IPRX_PIN_EDGE_KEEPOUT um deep, keeps those segments in the channel. A
# routed database gets none, since its wires may lie there.
set iprx_keepout [expr {round($::env(IPRX_PIN_EDGE_KEEPOUT) * [[ord::get_db_block] getDbUnitsPerMicron])}]
set iprx_metal5 [[ord::get_db_tech] findLayer Metal5]
set iprx_routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set iprx_routed 1
    break
  }
}
set iprx_keepouts 0
if {$iprx_routed} {
  puts "pin edge keepout: the database is routed, no Metal5 obstruction added"
} elseif {$iprx_keepout > 0} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match "RM_IHPSG13_1P_2048x64*" [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    # The pins lie on the bottom edge of the macro's own frame: at the bottom
    # for R0 (N), at the top for MX (FS).
    switch [$inst getOrient] {
      R0 { set y0 [$box yMin]; set y1 [expr {[$box yMin] + $iprx_keepout}] }
      MX { set y0 [expr {[$box yMax] - $iprx_keepout}]; set y1 [$box yMax] }
      default { error "pin edge keepout: [$inst getName] has orientation [$inst getOrient]" }
    }
    odb::dbObstruction_create [ord::get_db_block] $iprx_metal5 [$box xMin] $y0 [$box xMax] $y1
    incr iprx_keepouts
  }
  puts "pin edge keepout: Metal5 obstruction $::env(IPRX_PIN_EDGE_KEEPOUT) um deep along the pin edge of $iprx_keepouts banks"
}
