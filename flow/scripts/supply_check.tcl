set block [ord::get_db_block]

# LOGICAL CONNECTION
# Every supply pin of every instance sits on VDD or VSS.
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}

# MACRO BARS
# Every supply bar of every macro carries a via of the grid.
# Vias whose bottom layer is Metal4 inside a macro can only land on its bars.
foreach net_name {VDD VSS} {
  set vias($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        lappend vias($net_name) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set inside {}
    foreach via $vias($net_name) {
      lassign $via x0 y0 x1 y1
      if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
        lappend inside $via
      }
    }
    set vias_in($net_name) $inside
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net_name [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    set bars 0
    set open 0
    foreach geometry [$iterm getGeometries] {
      set rect [lindex $geometry 1]
      incr bars
      set reached 0
      foreach via $vias_in($net_name) {
        lassign $via x0 y0 x1 y1
        if {$x0 < [$rect xMax] && [$rect xMin] < $x1 && $y0 < [$rect yMax] && [$rect yMin] < $y1} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        incr open
      }
    }
    if {$open} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName]: $open of $bars bars reach no strap"
    }
  }
}

foreach problem [lrange $problems 0 49] {
  puts "supply: $problem"
}
if {[llength $problems]} {
  error "supply: [llength $problems] supply pins are not connected to the grid"
}
puts "supply: every supply pin is on its net, and every macro bar reaches a strap"
