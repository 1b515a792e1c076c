# METAL5 OVER THE TURNED SRAMS
# A turned SRAM's Metal4 bars run along Metal5, and the grid crosses them
# with TopMetal1 straps through stacked vias, each with a Metal5 pad (every
# 25.2 um along a bar). A Metal5 wire across the macro meets a pad on every
# bar it lies over, so only the gaps between the bars carry such wires. The
# global router counts full capacity between two straps, and run K's
# detailed routes stalled in the gaps over the SDI FIFO. Each turned SRAM's
# Metal5 capacity is cut by the share of its height that the pads close.
set iprx_metal5 [[ord::get_db_tech] findLayer Metal5]
set iprx_turned 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]

  # Pads of the supply nets inside the macro, as bands across it
  set bands {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        if {$via eq "NULL"} {
          continue
        }
        set centre_y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        set centre_x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        if {$centre_x < $x0 || $centre_x > $x1 || $centre_y < $y0 || $centre_y > $y1} {
          continue
        }
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $iprx_metal5} {
            lappend bands [list [expr {$centre_y + [$shape yMin]}] [expr {$centre_y + [$shape yMax]}]]
          }
        }
      }
    }
  }

  # Union of the bands
  set closed 0
  set top $y0
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band low high
    set low [expr {max($low, $top)}]
    if {$high > $low} {
      set closed [expr {$closed + $high - $low}]
      set top $high
    }
  }
  set share [expr {double($closed) / ($y1 - $y0)}]
  set share [expr {min(0.9, $share)}]
  set_global_routing_region_adjustment [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]] -layer Metal5 -adjustment [format %.2f $share]
  puts [format "turned sram metal5: %s, %.0f of %.0f um closed, Metal5 adjustment %.2f" [$inst getName] \
    [ord::dbu_to_microns $closed] [ord::dbu_to_microns [expr {$y1 - $y0}]] $share]
  incr iprx_turned
}
puts "turned sram metal5: $iprx_turned turned SRAMs"
