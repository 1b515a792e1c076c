source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] eco_open_paths.tcl]
source [file join [file dirname [info script]] wire_rc_calibrate.tcl]
source [file join [file dirname [info script]] buffer_sizing.tcl]
source [file join [file dirname [info script]] rebuffer_chains.tcl]
load_design 6_final.odb 6_final.sdc
set_thread_count $::env(NUM_CORES)
set round $::env(IPRX_REPAIR_ROUND)
set stem $::env(REPORTS_DIR)/6_eco_repair_$round

# REBUFFER CHAINS (rebuffer_chains.tcl), on the base only: runs of rebuffer
# cells at least IPRX_REBUFFER_CHAIN_MIN deep come out before the repair
# (0 only lists them). This happens before the incremental global route
# starts, since the global router stops with GRT-0703 when a buffer comes
# out under it (run J's first study). The nets that the removal joined are
# then marked for the global router, timed with placement estimates (their
# sections are dropped from the extracted parasitics that the round reads)
# and routed again.
set chain_min [expr {([info exists ::env(IPRX_REPAIR_KEEP)] && $::env(IPRX_REPAIR_KEEP) ne "") ? 0 :
  $::env(IPRX_REBUFFER_CHAIN_MIN)}]
set chain_nets [iprx_rebuffer_chains $chain_min [expr {$chain_min > 0}] "before repair"]

# CONSTRAINTS AND PARASITICS
# The flow constraints on the built tree, as in the tree hook, and the
# parasitics that the last final report extracted from the routed database.
# Placement estimates come first and the extracted parasitics over them: the
# resizer then estimates from placement each net that it changes. With the
# extracted parasitics alone (run E2's first round) it timed those nets
# without wire (EST-0027), and left single-drive buffers on routed nets of
# up to 380 fF. Sign-off times the slow corner with the extracted
# capacitance scaled by 1.12 and the fast corner by 0.88 (the C_UNIT of its
# parasitics); each corner here reads a copy scaled alike, since with one
# unscaled file the first round saw 12% less capacitance at slow than
# sign-off.
# The fill comes out and the incremental global route starts first, since
# the resizer refuses to start with nets changed after the estimate
# (EST-0104).
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] route_layers.tcl]
remove_fillers
global_route -start_incremental
# A joined net is disconnected and connected again at one pin, so that the
# incremental global route sees it changed.
foreach name $chain_nets {
  set net [[ord::get_db_block] findNet $name]
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
set ::clock_tree_built 1
source $::env(IPRX_SDC_DIR)/flow.sdc
estimate_parasitics -placement
set spef $::env(RESULTS_DIR)/6_final.spef
if {[exec sed -n 12p $spef] ne "*C_UNIT 1 PF"} {
  error "eco repair: line 12 of $spef is not *C_UNIT 1 PF"
}
foreach {corner scale} [list slow $::env(IPRX_CAP_SCALE_SLOW) fast $::env(IPRX_CAP_SCALE_FAST)] {
  set scaled $::env(RESULTS_DIR)/6_final_$corner.spef
  exec sed "12s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $scaled
  if {[llength $chain_nets] > 0} {
    set listing $::env(RESULTS_DIR)/6_eco_repair_${round}_joined.txt
    set channel [open $listing w]
    puts $channel [join $chain_nets \n]
    close $channel
    exec python3 [file join [file dirname [info script]] spef_drop_nets.py] $scaled $scaled.part $listing
    file rename -force $scaled.part $scaled
  }
  puts "eco repair: $corner corner reads $scaled, [exec sed -n 12p $scaled]"
  read_spef -corner $corner $scaled
}
# The nets that repair changes are timed with placement estimates whose wire
# RC is calibrated on this database (wire_rc_calibrate.tcl).
iprx_wire_rc_calibrate [list slow $::env(IPRX_CAP_SCALE_SLOW) fast $::env(IPRX_CAP_SCALE_FAST)] \
  [list $::env(RESULTS_DIR)/6_final_slow.spef $::env(RESULTS_DIR)/6_final_fast.spef]
iprx_timing_report ${stem}_before.rpt "on the routed database, before repair round $round" {} extracted

# NET SIGNATURES
# A net whose pins changed or moved loses its wires, so the detailed router
# routes it again. Other nets keep theirs.
proc iprx_net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]\
        [$inst getOrient] [$inst getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set before [iprx_net_signatures]
# The joined nets are routed again in any case.
foreach name $chain_nets {
  dict unset before $name
}
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed [list [$inst getName] [[$inst getMaster] getName]]
  }
}

# CLOCK-PIN SLEW
# Sign-off bounds the slew at every clock pin at 150 ps at typical. The
# slowest clock pins hang on long leaf nets: branch points that the tree
# builder moved off the banks drive registers up to 1.4 mm away. On each
# clock net whose sinks see more than IPRX_CLOCK_SLEW_SLOW ns at the slow
# corner (about 30 ps above the typical figure on such wire-bound pins),
# those sinks move to a new buffer of the tree's kind at their centre, which
# the net's driver then drives. The sinks gain one buffer of latency and
# lose the long wire. An ECO revision keeps the base's tree, so this is
# skipped when IPRX_REPAIR_KEEP is set.
proc iprx_clock_slew {limit} {
  set block [ord::get_db_block]
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    lappend sinks $pin
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1" *] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend sinks $pin
    }
  }
  set slow [dict create]
  set ::iprx_clock_slew_skipped 0
  set worst 0.0
  foreach pin $sinks {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    set worst [expr {max($worst, $slew)}]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    # A net that an earlier round's split buffer drives is not split again:
    # run I's round 3 put four sdi_clk sinks behind a second split buffer,
    # which raised that clock's skew to 0.511 ns and left two pins at
    # 150.54 ps at typical.
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match clkslew_* [[$driver getInst] getName]]} {
      incr ::iprx_clock_slew_skipped
      continue
    }
    dict lappend slow $net $iterm
  }
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set number 0
  dict for {net iterms} $slow {
    set xs {}
    set ys {}
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    # Names carry the round: a second round found round 1's clkslew_0 and
    # dbInst_create returned NULL (run I, round 2).
    set name "clkslew_${::round}_$number"
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    if {$buffer eq "NULL" || $branch eq "NULL"} {
      error "eco repair: could not create $name or ${name}_net"
    }
    $branch setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
      [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    $buffer setPlacementStatus PLACED
    incr number
  }
  puts [format "eco repair: clock-pin slew over %.3f ns at %d sinks (worst %.3f ns) on %d nets, one buffer each;\
    %d sinks behind an earlier split left as they are" \
    $limit [tcl::mathop::+ 0 {*}[lmap {net iterms} $slow {llength $iterms}]] $worst $number $::iprx_clock_slew_skipped]
  return $number
}
if {(![info exists ::env(IPRX_REPAIR_KEEP)] || $::env(IPRX_REPAIR_KEEP) eq "") && $::env(IPRX_CLOCK_SLEW_SLOW) > 0} {
  # The resizer refuses to start on nets changed after the estimate
  # (EST-0104), so the estimate and the extracted parasitics are read again;
  # the new branch nets keep their placement estimate.
  if {[iprx_clock_slew $::env(IPRX_CLOCK_SLEW_SLOW)] > 0} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
    }
  }
}

# LEGALIZATION
# Only new and resized cells may move: the others are locked around the
# legalizer and placed again after it. The cells that moved furthest are
# listed.
# DENSITY CAP
# With IPRX_REPAIR_DENSITY_CAP (percent, 0 off) the legalizer may not put a
# new or resized cell into a square of IPRX_REPAIR_DENSITY_BIN um whose kept
# cells already fill that share of its free area: hard placement blockages
# cover those squares while it runs. On run L the round's repair took the
# squares beside the FIFO's lower corner from 57% to 68% of cell area (the
# buffers of wires over the FIFO land at its edge), and that corner held
# 1,800 of the 2,180 router violations left after the round's sixth pass
# (runs/route_k.rst).
proc iprx_density_blockages {cap bin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set step [expr {round($bin * $dbu)}]
  set nx [expr {int(ceil(([$core xMax] - $x0) / double($step)))}]
  set ny [expr {int(ceil(([$core yMax] - $y0) / double($step)))}]
  array set used {}
  array set taken {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set macro [$master isBlock]
    if {!$macro && [$inst getPlacementStatus] eq "PLACED"} {
      continue
    }
    set ix0 [expr {max(0, ([$box xMin] - $x0) / $step)}]
    set ix1 [expr {min($nx - 1, ([$box xMax] - 1 - $x0) / $step)}]
    set iy0 [expr {max(0, ([$box yMin] - $y0) / $step)}]
    set iy1 [expr {min($ny - 1, ([$box yMax] - 1 - $y0) / $step)}]
    for {set i $ix0} {$i <= $ix1} {incr i} {
      for {set j $iy0} {$j <= $iy1} {incr j} {
        set bx0 [expr {$x0 + $i * $step}]
        set by0 [expr {$y0 + $j * $step}]
        set w [expr {min([$box xMax], $bx0 + $step) - max([$box xMin], $bx0)}]
        set h [expr {min([$box yMax], $by0 + $step) - max([$box yMin], $by0)}]
        if {$w <= 0 || $h <= 0} {
          continue
        }
        set area [expr {double($w) * $h}]
        if {$macro} {
          set taken($i,$j) [expr {[info exists taken($i,$j)] ? $taken($i,$j) + $area : $area}]
        } else {
          set used($i,$j) [expr {[info exists used($i,$j)] ? $used($i,$j) + $area : $area}]
        }
      }
    }
  }
  set blockages {}
  foreach key [array names used] {
    lassign [split $key ,] i j
    set bx0 [expr {$x0 + $i * $step}]
    set by0 [expr {$y0 + $j * $step}]
    set bx1 [expr {min([$core xMax], $bx0 + $step)}]
    set by1 [expr {min([$core yMax], $by0 + $step)}]
    set free [expr {double($bx1 - $bx0) * ($by1 - $by0) - ([info exists taken($key)] ? $taken($key) : 0)}]
    if {$free <= 0.25 * $step * $step} {
      continue
    }
    if {100.0 * $used($key) / $free >= $cap} {
      lappend blockages [odb::dbBlockage_create $block $bx0 $by0 $bx1 $by1]
    }
  }
  puts "eco repair: density cap $cap% in $bin um squares, [llength $blockages] squares closed to new and resized cells"
  return $blockages
}

proc iprx_legalize {placed label} {
  set block [ord::get_db_block]
  set locked {}
  set free {}
  foreach entry $placed {
    lassign $entry name master
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend free [list $inst {*}[$inst getLocation]]
    }
  }
  set blockages {}
  if {$::env(IPRX_REPAIR_DENSITY_CAP) > 0} {
    set blockages [iprx_density_blockages $::env(IPRX_REPAIR_DENSITY_CAP) $::env(IPRX_REPAIR_DENSITY_BIN)]
  }
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moves {}
  set dbu [$block getDbUnitsPerMicron]
  foreach entry $free {
    lassign $entry inst x y
    lassign [$inst getLocation] nx ny
    set distance [expr {(abs($nx - $x) + abs($ny - $y)) / double($dbu)}]
    lappend moves [list $distance [$inst getName] [[$inst getMaster] getName]]
  }
  set moves [lsort -real -decreasing -index 0 $moves]
  puts "eco repair: legalization $label moved [llength $free] free cells, furthest:"
  foreach move [lrange $moves 0 9] {
    puts [format "  %8.1f um  %s (%s)" {*}$move]
  }
  # The free cells that stood over a macro before legalization, by macro,
  # with their mean and longest move.
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set over [dict create]
  foreach entry $free {
    lassign $entry inst x y
    foreach macro $macros {
      set box [$macro getBBox]
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        lassign [$inst getLocation] nx ny
        dict lappend over [$macro getName] [expr {(abs($nx - $x) + abs($ny - $y)) / double($dbu)}]
        break
      }
    }
  }
  set count [tcl::mathop::+ 0 {*}[lmap {name distances} $over {llength $distances}]]
  puts "eco repair: legalization $label, $count free cells stood over a macro before it:"
  dict for {name distances} $over {
    puts [format "  %-45s %5d cells, mean move %6.1f um, longest %6.1f um" $name [llength $distances] \
      [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]
  }
  return [llength $locked]
}

# REPAIR
# Slew, capacitance and fanout, then setup and hold. After legalization
# the nets of the cells that it moved are estimated again, and slew and
# capacitance are repaired once more, so that a buffer legalized far from
# its place is sized for the wire it now drives.
# Buffer removal merges two nets' global routes at the removed buffer's
# pin, and on this database's routes it stopped repair with GRT-0703 (no
# segment at the pin position), so setup repair keeps existing buffers.
# ECO REVISIONS
# On an ECO database the repair may change only what the ECO brought and its
# neighbours. The nets of the ECO's cells (those not in the start database,
# IPRX_REPAIR_KEEP, its dump) are open to repair, and so is every cell with
# a pin on one of them; every other net and cell is kept as it is. The
# resizer then sizes the patch's cells and their neighbours and buffers the
# patch's nets. A kept cell on an open net stopped the buffering with
# RSZ-3006 (ECO 1 on run I), hence the neighbours. The data nets of the
# failing setup paths that pass through the patch open as well, with their
# cells (eco_open_paths.tcl), since a patch on a one-cycle loop lengthens
# paths that the base met. The cells that repair
# adds or resizes count against the ECO's cell limit. The marks are cleared
# before the database is written.
set keep_insts {}
set keep_nets {}
if {[info exists ::env(IPRX_REPAIR_KEEP)] && $::env(IPRX_REPAIR_KEEP) ne ""} {
  set start_names [dict create]
  set channel [open $::env(IPRX_REPAIR_KEEP)]
  while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "I"} {
      dict set start_names [lindex $fields 1] 1
    }
  }
  close $channel
  if {[dict size $start_names] == 0} {
    error "eco repair: no cells read from $::env(IPRX_REPAIR_KEEP)"
  }
  set eco_nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_names [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set eco_nets [$net getName] 1
      }
    }
  }
  # The data nets of failing setup paths through the patch open too
  # (eco_open_paths.tcl), up to IPRX_ECO_PATH_LIMIT paths.
  set patch_nets [dict size $eco_nets]
  set path_nets [iprx_eco_path_nets $eco_nets $::env(IPRX_ECO_SETUP_MARGIN) $::env(IPRX_ECO_PATH_LIMIT)]
  set eco_nets [dict merge $eco_nets $path_nets]
  puts "eco repair: $patch_nets nets on the ECO's cells, [dict size $eco_nets] with the failing paths through them"
  set open_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set neighbour 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $eco_nets [$net getName]]} {
        set neighbour 1
        break
      }
    }
    if {$neighbour} {
      incr open_cells
    } else {
      $inst setDoNotTouch 1
      lappend keep_insts $inst
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && ![dict exists $eco_nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend keep_nets $net
    }
  }
  puts "eco repair: [llength $keep_insts] cells and [llength $keep_nets] nets kept;\
    [dict size $eco_nets] nets on the ECO's cells and $open_cells cells on them open to repair"
}

# BUFFER SIZING (buffer_sizing.tcl), on the base only. The resized cells'
# nets are read again from the extracted parasitics, whose nets and pins
# they keep.
if {[llength $keep_nets] == 0 && $::env(IPRX_BUFFER_SIZING_LOAD) > 0} {
  if {[iprx_size_buffers slow $::env(IPRX_BUFFER_SIZING_LOAD) $::env(IPRX_BUFFER_SIZING_SLACK)] > 0} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
    }
  }
}
# SLEW TARGET
# Setup repair inserts buffers where a net has several loads, and leaves a
# single-drive gate on one long net: on run J's routed database it left
# the merge loop's worst path with an o21ai_1, a nor4_2 and a nand3_1 each
# on about 0.1 pF and 1.2 to 1.5 ns of slew at slow, 4.2 ns of the path
# (runs/route_j.rst). Liberty allows such slews, so the repair of slew and
# capacitance does not see them. With IPRX_REPAIR_MAX_SLEW (ns, 0 off) the
# round bounds every net's slew for its own repair, so those gates get
# buffers or a larger size. The bound lives in this session only; the
# design's constraints and sign-off's limits are unchanged. An ECO's round
# keeps Liberty's limits, since every buffer it adds counts against the
# ECO's cell limit.
if {$::env(IPRX_REPAIR_MAX_SLEW) > 0 && [llength $keep_nets] == 0} {
  set_max_transition $::env(IPRX_REPAIR_MAX_SLEW) [current_design]
  puts "eco repair: slew bounded at $::env(IPRX_REPAIR_MAX_SLEW) ns for this round's repair"
}
repair_design -slew_margin $::env(IPRX_REPAIR_SLEW_MARGIN) -cap_margin $::env(IPRX_REPAIR_CAP_MARGIN)
# Pin swapping moves a cell's inputs between its nets, and on an ECO
# database it tried to move a pin of a kept net (ODB-0372, ECO 2 on run I),
# so an ECO's round swaps no pins; nor does it clone gates, whose copies
# join the original's input nets, which may be kept.
set setup_options {}
if {[llength $keep_nets] > 0} {
  lappend setup_options -skip_pin_swap -skip_gate_cloning
}
# IPRX_REPAIR_SKIP_BUFFERING = 1: setup repair sizes, swaps and clones but
# inserts no rebuffer cells, whose runs are listed after it.
if {$::env(IPRX_REPAIR_SKIP_BUFFERING)} {
  lappend setup_options -skip_buffering
}
repair_timing -setup -setup_margin $::env(IPRX_ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp \
  -skip_buffer_removal {*}$setup_options
iprx_rebuffer_chains 0 0 "after setup repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
set kept [iprx_legalize $placed "after repair"]
repair_design -slew_margin $::env(IPRX_REPAIR_SLEW_MARGIN) -cap_margin $::env(IPRX_REPAIR_CAP_MARGIN)
iprx_legalize $placed "after the second slew and capacitance repair"
foreach inst $keep_insts {
  $inst setDoNotTouch 0
}
foreach net $keep_nets {
  $net setDoNotTouch 0
}
check_placement -verbose
global_route -end_incremental

set block [ord::get_db_block]
set after [iprx_net_signatures]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco repair: round $round, $rerouted nets changed, $kept cells kept in place"

iprx_timing_report ${stem}_after.rpt "after repair round $round, before routing" {} \
  "extracted, placement estimates on changed nets"

# A study writes the repaired, unrouted database only when
# IPRX_REPAIR_STUDY_DB names a file, for a look at where the round's cells
# went.
if {$::env(IPRX_REPAIR_STUDY)} {
  if {[info exists ::env(IPRX_REPAIR_STUDY_DB)] && $::env(IPRX_REPAIR_STUDY_DB) ne ""} {
    write_db $::env(IPRX_REPAIR_STUDY_DB)
    puts "eco repair: study, stopped before routing; repaired database written to $::env(IPRX_REPAIR_STUDY_DB)"
  } else {
    puts "eco repair: study, stopped before routing; nothing written"
  }
  exit
}

# FULL ROUTE
# In the base's rounds listed in IPRX_REPAIR_REROUTE_ROUNDS every net loses
# its wires and keeps its global route guide, so that the detailed router
# routes the whole block again, as in the flow's route, instead of
# threading the changed nets through the wires that the others keep.
# Every routed net of run L's
# finished database carries a guide. Run L's round 1 changed 11,099 nets;
# its incremental route started at 108,050 violations, where the whole
# block's route started at 61,730, and had 2,579 left after six passes
# (runs/route_k.rst).
# An ECO's round routes only what it changed.
if {$round in $::env(IPRX_REPAIR_REROUTE_ROUNDS) && [llength $keep_nets] == 0} {
  set unguided 0
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      incr unguided
      continue
    }
    odb::dbWire_destroy $wire
    incr cleared
  }
  if {$unguided > 0} {
    error "eco repair: $unguided routed nets have no global route guide; the full route needs one on each"
  }
  puts "eco repair: round $round routes the whole block again, wires of $cleared nets cleared, guides kept"
}

# DETAILED ROUTING
# The router's markers are written after every pass (${stem}_route_drc.rpt-N.rpt),
# so that a pass that runs on one worker for long can be placed on the
# layout while the round runs (run L's round 1, runs/route_k.rst).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc ${stem}_route_drc.rpt -droute_end_iter $::env(IPRX_DETAILED_ROUTE_ITERATIONS) \
  -drc_report_iter_step 1 -verbose 1
# The routed checkpoint, before the diodes.
write_db $::env(RESULTS_DIR)/6_eco_repair_${round}_routed.odb

# The diodes, fill and supplies follow in a new session on this checkpoint
# (eco_repair_antennas.tcl): in this session the route after the diodes
# stalled (eco_repair_finish.tcl).
