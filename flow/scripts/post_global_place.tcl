source [file join [file dirname [info script]] scan_util.tcl]
source [file join [file dirname [info script]] floorplan_plan.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

set block [ord::get_db_block]

# MACROS
set problems [iprx_macro_problems]
foreach problem $problems {
  puts "macro placement: $problem"
}
if {[llength $problems]} {
  error "illegal macro placement after global placement"
}

# SRAM READ REGISTERS
# SRAM read data arrives up to 9.5 ns into the cycle at the slow corner, and
# global placement pulls the register that takes it toward that register's own
# loads. Each register fed straight from an SRAM output is moved next to its
# pin, just outside the halo, before the chains are ordered.
set halo [ord::microns_to_dbu [iprx_plan_get halo]]
set read_registers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      continue
    }
    set load [lindex $loads 0]
    set register [$load getInst]
    if {![iprx_is_flop [$register getMaster]] || [[$load getMTerm] getName] ne "D"} {
      continue
    }
    set rect [lindex [lindex [$iterm getGeometries] 0] 1]
    set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
    set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
    set width [[$register getMaster] getWidth]
    set height [[$register getMaster] getHeight]
    set edges [list \
      [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $halo - $width}] $y] \
      [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $halo}] $y] \
      [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $halo - $height}]] \
      [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $halo}]]]
    set nearest ""
    foreach {distance place} $edges {
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        lassign $place new_x new_y
      }
    }
    $register setLocation $new_x $new_y
    incr read_registers
  }
}
puts "sram read registers: $read_registers moved next to their pins"

# SCAN CHAINS
# Chains 0 to 5 share the core_clk registers in six bands across the core,
# 6 takes sdi_clk and 7 ring_clk. Each chain runs down the west half of its
# band and back up the east half in strips, so both ends lie near the north
# edge where its ports are.
set chain_count 8
set strip [ord::microns_to_dbu 50.0]

proc iprx_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Strips of the given height, taken downward or upward, each run alternately
# east and west.
proc iprx_serpentine {insts strip downward} {
  set keyed {}
  foreach inst $insts {
    lassign [iprx_center $inst] x y
    set row [expr {$y / $strip}]
    if {$downward} {
      set row [expr {-$row}]
    }
    lappend keyed [list $row $x $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set order {}
  set run {}
  set current ""
  set flip 0
  foreach item $keyed {
    lassign $item row x inst
    if {$row ne $current && [llength $run]} {
      lappend order {*}[expr {$flip ? [lreverse $run] : $run}]
      set flip [expr {!$flip}]
      set run {}
    }
    set current $row
    lappend run $inst
  }
  lappend order {*}[expr {$flip ? [lreverse $run] : $run}]
  return $order
}

proc iprx_u_order {insts strip} {
  set by_x {}
  foreach inst $insts {
    lappend by_x [list [lindex [iprx_center $inst] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set half [expr {[llength $by_x] / 2}]
  set west {}
  set east {}
  foreach item [lrange $by_x 0 [expr {$half - 1}]] {
    lappend west [lindex $item 1]
  }
  foreach item [lrange $by_x $half end] {
    lappend east [lindex $item 1]
  }
  return [concat [iprx_serpentine $west $strip 1] [iprx_serpentine $east $strip 0]]
}

set domains {}
foreach inst [$block getInsts] {
  if {![iprx_is_scan_flop [$inst getMaster]]} {
    continue
  }
  set domain [iprx_clock_domain $inst]
  if {$domain ni {core_clk sdi_clk ring_clk}} {
    error "scan: [$inst getName] is clocked by '$domain'"
  }
  dict lappend domains $domain $inst
}

set core_flops {}
foreach inst [dict get $domains core_clk] {
  lappend core_flops [list [lindex [iprx_center $inst] 0] $inst]
}
set core_flops [lsort -integer -index 0 $core_flops]
set band [expr {int(ceil([llength $core_flops] / 6.0))}]
for {set chain 0} {$chain < 6} {incr chain} {
  set members {}
  foreach item [lrange $core_flops [expr {$chain * $band}] [expr {($chain + 1) * $band - 1}]] {
    lappend members [lindex $item 1]
  }
  set chains($chain) [iprx_u_order $members $strip]
}
set chains(6) [iprx_u_order [dict get $domains sdi_clk] $strip]
set chains(7) [iprx_u_order [dict get $domains ring_clk] $strip]

# A chain never ends on a register that captures data from another clock:
# the last safe register is moved to the end.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order $chains($chain)
  if {![llength $order]} {
    error "scan: chain $chain has no registers"
  }
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![iprx_is_crossing_capture [lindex $order $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: chain $chain has only registers that capture crossings"
  }
  set chains($chain) [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

proc iprx_new_buffer {name location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  lassign $location x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc iprx_pin_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iprx_is_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc iprx_output_net {inst} {
  set output [iprx_flop_output $inst]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$output getNet]
}

set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order $chains($chain)

  # Scan input: through the port buffer, or a new one next to the pin.
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [iprx_is_buffer [[lindex $loads 0] getInst]]} {
    set first [[[[lindex $loads 0] getInst] findITerm X] getNet]
  } elseif {[llength $loads] == 0} {
    set buffer [iprx_new_buffer "scan_in_${chain}_buffer" [iprx_pin_location $port]]
    [$buffer findITerm A] connect $net
    set first [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$buffer findITerm X] connect $first
  } else {
    error "scan: scan_in\[$chain\] already drives logic"
  }

  set previous $first
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [iprx_output_net $inst]
  }

  # Scan output: the tie that held it low is replaced by the last register.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set driver [$net getFirstOutput]
  set ties {}
  set tie_net ""
  if {$driver ne "NULL" && [iprx_is_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
      lappend ties [$driver getInst]
    }
    set buffer [iprx_new_buffer "scan_out_${chain}_buffer" [iprx_pin_location $port]]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $net
  }
  if {$tie_net ni {"" NULL}} {
    foreach iterm [$tie_net getITerms] {
      if {[regexp {^sg13g2_tie} [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    }
  }
  foreach tie $ties {
    set used 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  if {$tie_net ni {"" NULL} && [llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }

  lappend report [format "chain %d  %-8s %6d registers  last %s" $chain \
    [iprx_clock_domain [lindex $order 0]] [llength $order] [[lindex $order end] getName]]
}
foreach line $report {
  puts "scan: $line"
}

# The new port buffers need their supplies.
global_connect

# CONSTRAINTS
estimate_parasitics -placement
if {![check_setup -verbose]} {
  error "check_setup found unconstrained or unclocked logic after stitching"
}

iprx_timing_report $::env(REPORTS_DIR)/3_3_place_timing.rpt "after global placement and scan stitching" $report
