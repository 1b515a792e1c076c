set root [file normalize [file join [file dirname [info script]] ..]]
set results $root/build/flow/results/ihp-sg13g2/iprx/base

set database $results/4_1_cts.odb
if {[info exists ::env(IPRX_CLOCK_DB)]} {
  set database $::env(IPRX_CLOCK_DB)
}
set sdc $root/flow/sdc/func.sdc
if {[info exists ::env(IPRX_CLOCK_SDC)]} {
  set sdc $::env(IPRX_CLOCK_SDC)
}
set spef ""
if {[info exists ::env(IPRX_CLOCK_SPEF)]} {
  set spef $::env(IPRX_CLOCK_SPEF)
}
set report $root/build/clockcheck/clock_tree.rpt
if {[info exists ::env(IPRX_CLOCK_REPORT)]} {
  set report $::env(IPRX_CLOCK_REPORT)
}
set_thread_count 4

set lines {}
set failures 0
proc emit {line} {
  global lines
  puts $line
  lappend lines $line
}

proc verdict {item pass detail} {
  global failures
  emit [format "%-5s %-22s %s" [expr {$pass ? "PASS" : "FAIL"}] $item $detail]
  if {!$pass} {
    incr failures
  }
}

proc finish {} {
  global lines failures database report
  emit [format "clock_tree: %s, %s, %d failed" [expr {$failures ? "FAIL" : "PASS"}] $database $failures]
  if {[catch {
    file mkdir [file dirname $report]
    set channel [open $report w]
    puts $channel [join $lines \n]
    close $channel
  } message]} {
    puts "FAIL  report                 $report not written: $message"
    exit 1
  }
  exit [expr {$failures ? 1 : 0}]
}

foreach name {PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    verdict inputs 0 "$name is not set"
    finish
  }
}

# LIBERTY
# Slow and fast corners as the flow times them. The kit has no stdcell view at
# -55 C, so the fast stdcell view is the flow's -40 C one beside the SRAMs' -55 C.
set stdcell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {
  RM_IHPSG13_1P_2048x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}
set liberty [dict create \
  slow [list $stdcell_dir/sg13g2_stdcell_slow_1p08V_125C.lib] \
  fast [list $stdcell_dir/sg13g2_stdcell_fast_1p32V_m40C.lib]]
foreach sram $srams {
  dict lappend liberty slow $sram_dir/${sram}_slow_1p08V_125C.lib
  dict lappend liberty fast $sram_dir/${sram}_fast_1p32V_m55C.lib
}
set corners [dict keys $liberty]

# INPUTS
set wire_rc $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set missing {}
foreach file [concat $database $sdc $spef $wire_rc {*}[dict values $liberty]] {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  verdict inputs 0 "missing: [join $missing {, }]"
  finish
}

set parasitics "estimated from placement (estimate_parasitics -placement), no SPEF"
if {[catch {
  define_corners {*}$corners
  dict for {corner files} $liberty {
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
  read_db $database
  source $wire_rc
  # The SDC propagates its clocks only when it is told the tree is built.
  set ::clock_tree_built 1
  source $sdc
  if {$spef ne ""} {
    read_spef $spef
    set parasitics "from $spef"
  } else {
    estimate_parasitics -placement
  }
  sta::worst_slack_cmd max
} message]} {
  verdict inputs 0 "reading failed: $message"
  finish
}
set block [ord::get_db_block]

emit "Clock tree report for $database"
emit "Constraints: $sdc (read with ::clock_tree_built 1)"
emit "Parasitics: $parasitics"
emit "Corners: [join [lmap corner $corners {format "%s (%s)" $corner [file tail [lindex [dict get $liberty $corner] 0]]}] {, }]"
emit "Insertion delay: late arrival of the rising clock edge at the sink pin, from the clock port, SDC derates included"
emit "Difference: mean over the macro pins less mean over the registers"
emit ""

# ARRIVALS
# Late arrival of each clock's rising edge, per corner, from the tags of the
# paths at the pin. A clock that reaches the pin inverted still counts.
proc rise_arrivals {pin} {
  global unparsed
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> corner clock edge kind]} {
        incr unparsed
        continue
      }
      if {$edge ne "^"} {
        continue
      }
      if {$kind ne "prop"} {
        dict set found $clock ideal 1
        continue
      }
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
      if {![dict exists $found $clock $corner] || $time > [dict get $found $clock $corner]} {
        dict set found $clock $corner $time
      }
    }
    $paths finish
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# An error past this point still ends in a FAIL line and a report.
if {[catch {
  # CLOCKS
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  set undefined {}
  foreach clock {core_clk sdi_clk ring_clk} {
    if {$clock ni $clocks} {
      lappend undefined "$clock is not defined"
    } elseif {![[sta::find_clock $clock] is_propagated]} {
      lappend undefined "$clock is ideal"
    }
  }

  # SINKS
  # Register and macro clock pins, keyed by their database terminal.
  set sinks [dict create]
  set registers [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    dict set sinks $iterm [list $pin [expr {[[$inst getMaster] isBlock] ? "macros" : "registers"}]]
    dict set registers $inst 1
  }

  set uncounted {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      set port [$pin liberty_port]
      if {$port ne "NULL" && [get_property $port is_register_clock] && ![dict exists $sinks [sta::sta_to_db_pin $pin]]} {
        lappend uncounted [get_full_name $pin]
      }
    }
  }

  # ARRIVALS AT THE SINKS
  set unparsed 0
  set ideal {}
  set unreached {}
  dict for {iterm entry} $sinks {
    lassign $entry pin group
    set reached 0
    dict for {clock arrivals} [rise_arrivals $pin] {
      if {[dict exists $arrivals ideal]} {
        lappend ideal [get_full_name $pin]
      }
      foreach corner $corners {
        if {[dict exists $arrivals $corner]} {
          lappend times($clock,$corner,$group) [dict get $arrivals $corner]
          lappend names($clock,$corner,$group) [get_full_name $pin]
          set reached 1
        }
      }
    }
    if {!$reached} {
      lappend unreached [get_full_name $pin]
    }
  }

  # CLOCK TREES
  # Each tree is traced from its port through every cell other than a sink,
  # counting the cells, the loads of each net and the cells above each sink.
  set wide {}
  set tree [dict create]
  foreach clock $clocks {
    set ports [get_property [get_clocks $clock] sources]
    set net [[$block findBTerm [get_full_name [lindex $ports 0]]] getNet]
    set counts [dict create buffers 0 inverters 0 gates 0 other 0 largest 0 largest_net "" levels {}]
    set pending [list [list $net 0]]
    set seen [dict create]
    while {[llength $pending]} {
      lassign [lindex $pending 0] net depth
      set pending [lrange $pending 1 end]
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[dict exists $sinks $iterm]} {
          dict lappend counts levels $depth
          continue
        }
        if {[dict exists $registers $inst] || [[$inst getMaster] isBlock]} {
          continue
        }
        set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {$cell eq ""} {
          dict incr counts other
        } elseif {[$cell is_buffer]} {
          dict incr counts buffers
        } elseif {[$cell is_inverter]} {
          dict incr counts inverters
        } elseif {[regexp {gcp} [[$inst getMaster] getName]]} {
          dict incr counts gates
        } else {
          dict incr counts other
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      }
      if {$loads > [dict get $counts largest]} {
        dict set counts largest $loads
        dict set counts largest_net [string map {\\ ""} [$net getName]]
      }
      # IHP's Liberty sets a fanout limit of 8, on clock nets too.
      if {$loads > 8} {
        lappend wide [list [string map {\\ ""} [$net getName]] $loads]
      }
    }
    dict set tree $clock $counts
  }

  # TABLES
  foreach corner $corners {
    emit "Insertion delay at the $corner corner (ns)"
    emit [format "%-10s %-10s %6s %8s %8s %8s %8s" clock sinks count min mean max skew]
    foreach clock $clocks {
      set means {}
      foreach group {registers macros} {
        if {![info exists times($clock,$corner,$group)]} {
          emit [format "%-10s %-10s %6d" $clock $group 0]
          continue
        }
        set values $times($clock,$corner,$group)
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        dict set means $group [mean $values]
        emit [format "%-10s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $clock $group [llength $values] \
          $low [dict get $means $group] $high [expr {$high - $low}]]
      }
      if {[dict size $means] == 2} {
        emit [format "%-10s %-10s %6s %8s %8.3f %8s %8s" $clock "difference" "" "" \
          [expr {[dict get $means macros] - [dict get $means registers]}] "" ""]
      }
    }
    emit ""
  }

  emit "Earliest and latest registers at the slow corner (ns)"
  foreach clock $clocks {
    if {![info exists times($clock,slow,registers)]} {
      continue
    }
    set values $times($clock,slow,registers)
    set order [lsort -real -indices $values]
    foreach label {earliest latest} index [list [lindex $order 0] [lindex $order end]] {
      emit [format "%-10s %-9s %8.3f  %s" $clock $label [lindex $values $index] [lindex $names($clock,slow,registers) $index]]
    }
  }
  emit ""

  # Spread of the register arrivals at the slow corner, in 0.25 ns bins
  # from the earliest, to show whether the skew comes from a few outliers.
  emit "Register arrivals at the slow corner, 0.25 ns bins from the earliest (ns: count)"
  foreach clock $clocks {
    if {![info exists times($clock,slow,registers)]} {
      continue
    }
    set values $times($clock,slow,registers)
    set low [tcl::mathfunc::min {*}$values]
    set bins [dict create]
    foreach value $values {
      dict incr bins [expr {int(($value - $low) / 0.25)}]
    }
    set cells {}
    foreach bin [lsort -integer [dict keys $bins]] {
      lappend cells [format "%.2f:%d" [expr {$low + 0.25 * $bin}] [dict get $bins $bin]]
    }
    emit [format "%-10s %s" $clock [join $cells "  "]]
  }
  emit ""

  emit "Clock tree cells and nets"
  emit [format "%-10s %7s %9s %6s %6s %7s %8s  %s" clock buffers inverters gates other levels fanout "widest net"]
  foreach clock $clocks {
    set counts [dict get $tree $clock]
    set levels [dict get $counts levels]
    emit [format "%-10s %7d %9d %6d %6d %7s %8d  %s" $clock [dict get $counts buffers] [dict get $counts inverters] \
      [dict get $counts gates] [dict get $counts other] \
      [expr {[llength $levels] ? "[tcl::mathfunc::min {*}$levels]-[tcl::mathfunc::max {*}$levels]" : "-"}] \
      [dict get $counts largest] [dict get $counts largest_net]]
  }
  emit ""

  # CHECKS
  verdict clocks [expr {![llength $undefined]}] \
    [expr {[llength $undefined] ? [join $undefined "; "] : "[join $clocks {, }] defined and propagated"}]

  verdict arrivals [expr {!$unparsed}] \
    [expr {$unparsed ? "$unparsed path tags at the clock pins not understood" : "every path tag at the clock pins understood"}]

  foreach clock $clocks {
    set registers_count 0
    set macros_count 0
    if {[info exists times($clock,slow,registers)]} {
      set registers_count [llength $times($clock,slow,registers)]
    }
    if {[info exists times($clock,slow,macros)]} {
      set macros_count [llength $times($clock,slow,macros)]
    }
    verdict sinks_$clock [expr {$registers_count + $macros_count > 0}] \
      "$registers_count register and $macros_count macro clock pins"
  }

  set problems {}
  if {[llength $unreached]} {
    lappend problems "[llength $unreached] pins without a propagated clock (first [lindex $unreached 0])"
  }
  if {[llength $ideal]} {
    lappend problems "[llength $ideal] pins with an ideal clock (first [lindex $ideal 0])"
  }
  if {[llength $uncounted]} {
    lappend problems "[llength $uncounted] macro clock pins not timed as sinks (first [lindex $uncounted 0])"
  }
  verdict propagated [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems "; "] : "all [dict size $sinks] register and macro clock pins reached by a propagated clock"}]

  foreach clock $clocks {
    set counts [dict get $tree $clock]
    set cells [expr {[dict get $counts buffers] + [dict get $counts inverters]}]
    verdict tree_$clock [expr {$cells > 0}] \
      [expr {$cells ? "$cells buffers and inverters, [dict get $counts gates] clock gates" : "no buffer or inverter in the tree, so it is ideal or not built"}]
  }

  set largest [tcl::mathfunc::max 0 {*}[lmap {clock counts} $tree {dict get $counts largest}]]
  set widest [lmap entry [lrange [lsort -integer -decreasing -index 1 $wide] 0 3] {format "%s (%d)" {*}$entry}]
  # Fanout is judged by sign-off's electrical check, so it is only reported.
  emit [format "%-5s %-22s %s" INFO fanout \
    [expr {[llength $wide] ? "[llength $wide] clock nets drive more than 8 loads: [join $widest {, }]" : \
      "no clock net drives more than 8 loads (widest $largest)"}]]

  # Register skew is held to 0.5 ns at the slow corner, the part of the core
  # period (4.5% of 11.111 ns) that we allow the tree to take from setup and hold.
  foreach clock $clocks {
    if {![info exists times($clock,slow,registers)]} {
      continue
    }
    set values $times($clock,slow,registers)
    set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    verdict skew_$clock [expr {$skew <= 0.5}] [format "%.3f ns among registers at slow (limit 0.5)" $skew]
  }
} message]} {
  verdict script 0 "stopped: $message"
}
finish
