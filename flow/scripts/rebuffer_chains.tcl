# REBUFFER CHAINS IN THE REPAIR STAGE
# Setup repair's rebuffering strings sg13g2_buf_1 rebuffer cells one behind
# the other: each pass puts a new cell between a driver and the rebuffer
# cell that it drives. Run I4's worst path at sign-off ran through about
# fifty of them in runs, about 0.1 ns each (runs/route_i.rst); the placement
# hook takes such runs out for the same reason (place_repair.tcl). Here, as
# there, a run is a tree of rebuffer cells each driven by another, and its
# length is the tree's depth. With remove set, every cell of a tree at least
# min_length deep comes out. Names are given to remove_buffers as a list
# that is never empty: with no argument it strips every buffer, the clock
# tree too. Returns the names of the nets that the removal joined (each
# removed cell's input or output net, whichever remains).
proc iprx_rebuffer_chains {min_length remove label} {
  set block [ord::get_db_block]
  set buffers [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^rebuffer\d+$} [$inst getName]] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      dict set buffers [$inst getName] $inst
    }
  }
  # up: the rebuffer cell that drives a rebuffer cell's input.
  set up [dict create]
  dict for {name inst} $buffers {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [dict exists $buffers [[$driver getInst] getName]]} {
      dict set up $name [[$driver getInst] getName]
    }
  }
  # Each cell's root (the tree's top cell) and depth below it, root 1.
  set root [dict create]
  set depth [dict create]
  dict for {name inst} $buffers {
    set path [list $name]
    set cell $name
    while {[dict exists $up $cell] && ![dict exists $root $cell]} {
      set cell [dict get $up $cell]
      lappend path $cell
      if {[llength $path] > [dict size $buffers]} {
        error "rebuffer chains: a loop of rebuffer cells through $name"
      }
    }
    if {[dict exists $root $cell]} {
      set top [dict get $root $cell]
      set level [dict get $depth $cell]
      set path [lrange $path 0 end-1]
    } else {
      set top $cell
      set level 0
    }
    foreach member [lreverse $path] {
      incr level
      dict set root $member $top
      dict set depth $member $level
    }
  }
  set deepest [dict create]
  set members [dict create]
  dict for {name top} $root {
    dict lappend members $top $name
    if {![dict exists $deepest $top] || [dict get $depth $name] > [dict get $deepest $top]} {
      dict set deepest $top [dict get $depth $name]
    }
  }
  set histogram [dict create]
  set longest ""
  set removed {}
  dict for {top length} $deepest {
    if {$length < 2} {
      continue
    }
    dict incr histogram $length
    if {$longest eq "" || $length > [dict get $deepest $longest]} {
      set longest $top
    }
    if {$min_length > 0 && $length >= $min_length} {
      lappend removed {*}[dict get $members $top]
    }
  }
  puts "rebuffer chains $label: [dict size $buffers] rebuffer cells;\
    runs of two or more by depth (depth, runs): [lsort -integer -stride 2 -index 0 $histogram]"
  if {$longest ne ""} {
    puts "rebuffer chains $label: deepest run [dict get $deepest $longest] cells below $longest,\
      [llength [dict get $members $longest]] cells in its tree"
  }
  if {!$remove || [llength $removed] == 0} {
    return {}
  }
  if {[llength [get_cells $removed]] != [llength $removed]} {
    error "rebuffer chains: [llength $removed] names, [llength [get_cells $removed]] cells found"
  }
  set touched [dict create]
  foreach name $removed {
    set inst [dict get $buffers $name]
    foreach pin {A X} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        dict set touched [$net getName] 1
      }
    }
  }
  remove_buffers {*}$removed
  set joined {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
      lappend joined $name
    }
  }
  set left [llength [get_cells -quiet $removed]]
  if {$left > 0} {
    error "rebuffer chains: $left of [llength $removed] cells still in the design after remove_buffers"
  }
  puts "rebuffer chains $label: removed [llength $removed] cells of runs $min_length or more deep;\
    [llength $joined] nets joined"
  return $joined
}
