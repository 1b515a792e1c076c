# METAL5 OVER THE TURNED SRAMS
# A turned SRAM's Metal4 bars run along Metal5, and the grid crosses them
# with TopMetal1 straps through stacked vias, each with a Metal5 pad (every
# 25.2 um along a bar). A Metal5 wire across the macro meets a pad on every
# bar it lies over, so only the gaps between the bars carry such wires. The
# global router counts full capacity between two straps, and run K's
# detailed routes stalled in the gaps over the SDI FIFO. A Metal5
# obstruction across each turned SRAM over each band of pads shows both
# routers what is left. A routed database gets none, since its wires may
# lie there.
set iprx_metal5 [[ord::get_db_tech] findLayer Metal5]
set iprx_turned 0
foreach inst [[ord::get_db_block] getInsts] {
  if {$iprx_routed || ![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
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

  # Union of the bands, each one obstruction across the macro
  set closed 0
  set merged {}
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  foreach band $merged {
    lassign $band low high
    set low [expr {max($low, $y0)}]
    set high [expr {min($high, $y1)}]
    if {$high > $low} {
      odb::dbObstruction_create [ord::get_db_block] $iprx_metal5 $x0 $low $x1 $high
      set closed [expr {$closed + $high - $low}]
    }
  }
  puts [format "turned sram metal5: %s, %d bands, %.0f of %.0f um closed" [$inst getName] [llength $merged] \
    [ord::dbu_to_microns $closed] [ord::dbu_to_microns [expr {$y1 - $y0}]]]
  incr iprx_turned
}
puts "turned sram metal5: Metal5 obstructions over $iprx_turned turned SRAMs"
