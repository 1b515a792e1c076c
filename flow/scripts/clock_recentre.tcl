# CLOCK BUFFERS BACK TO THEIR LOADS
# The tree builder moves a branch point that falls on a bank to the nearest
# free rows, and on this floorplan that is often the east or west strip: on
# run I's tree 236 clock buffers lay more than 200 um from the centre of
# their loads, up to 1.45 mm, and the registers behind them had the slowest
# clock pins. Each clock buffer goes to the centre of its loads' bounding
# box, from the leaves upward, so that a branch point moved off a bank takes
# the long wire on its input, where one buffer drives it, rather than on its
# outputs. Only buffers farther than min_um from that centre move, and only
# those whose loads span at most max_span_um (half-perimeter), so that the
# upper levels, whose loads lie far apart by design, stay. The long input
# wires then get repeaters (repair_clock_nets), and the legalizer puts each
# buffer on the nearest free site.
proc iprx_clock_recentre {min_um max_span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Clock buffers and inverters, each with the net it drives.
  set drives [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
          dict set drives $inst $net
        }
      }
    }
  }
  # Height above the leaves: a buffer whose loads hold no clock buffer is 0.
  set height [dict create]
  proc iprx_height {inst drives heightVar} {
    upvar $heightVar height
    if {[dict exists $height $inst]} {
      return [dict get $height $inst]
    }
    set h 0
    foreach iterm [[dict get $drives $inst] getITerms] {
      set load [$iterm getInst]
      if {![$iterm isOutputSignal] && [dict exists $drives $load]} {
        set h [expr {max($h, [iprx_height $load $drives height] + 1)}]
      }
    }
    dict set height $inst $h
    return $h
  }
  set order {}
  dict for {inst net} $drives {
    lappend order [list [iprx_height $inst $drives height] $inst]
  }
  set moved 0
  set before 0.0
  set after 0.0
  foreach entry [lsort -integer -index 0 $order] {
    set inst [lindex $entry 1]
    set xs {}
    set ys {}
    foreach iterm [[dict get $drives $inst] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] == 0 || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span > $max_span_um} {
      continue
    }
    set box [$inst getBBox]
    set w [expr {[$box xMax] - [$box xMin]}]
    set h [expr {[$box yMax] - [$box yMin]}]
    set distance [expr {(abs($cx - ([$box xMin] + $w / 2)) + abs($cy - ([$box yMin] + $h / 2))) / double($dbu)}]
    if {$distance <= $min_um} {
      continue
    }
    set before [expr {$before + $distance}]
    $inst setLocation [expr {$cx - $w / 2}] [expr {$cy - $h / 2}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts [format "clock recentre: %d of %d clock buffers moved to their loads' centre, %.0f um off in all before" \
    $moved [dict size $drives] $before]
  return $moved
}
