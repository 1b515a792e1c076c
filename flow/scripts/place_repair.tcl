set block [ord::get_db_block]
estimate_parasitics -placement

# UTILIZATION LIMIT
# The resizer counts macros in its utilization, so the cap on the standard
# cells is turned into a share of the whole core.
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set cell_limit [expr {$::env(IPRX_REPAIR_CELL_LIMIT) / 100.0}]
set max_utilization [expr {100.0 * ($macro_area + $cell_limit * ($core_area - $macro_area)) / $core_area}]
puts [format "place repair: cells up to %.0f%% of the free core, %.1f%% of the core" \
  $::env(IPRX_REPAIR_CELL_LIMIT) $max_utilization]

# REPAIR
repair_design -max_utilization $max_utilization -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(IPRX_SETUP_MARGIN) -repair_tns $::env(IPRX_REPAIR_TNS) \
  -max_utilization $max_utilization -verbose

# REBUFFER CHAINS
# Setup repair can string long runs of rebuffer cells on a side path and still
# fail it. Such runs are taken out again, since they only cost delay and area.
# remove_buffers with no name strips every buffer, so it is only called with
# names that exist.
proc iprx_rebuffer_driver {inst} {
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set name [[$driver getInst] getName]
  if {[info exists ::iprx_rebuffers($name)]} {
    return $name
  }
  return ""
}

array unset ::iprx_rebuffers
foreach inst [$block getInsts] {
  if {[regexp {^rebuffer\d+$} [$inst getName]] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
    set ::iprx_rebuffers([$inst getName]) $inst
  }
}
set first [dict create]
set depth [dict create]
foreach name [array names ::iprx_rebuffers] {
  set path [list $name]
  set current $name
  while {[set up [iprx_rebuffer_driver $::iprx_rebuffers($current)]] ne ""} {
    if {[dict exists $first $up]} {
      set current $up
      break
    }
    lappend path $up
    set current $up
  }
  set head [expr {[dict exists $first $current] ? [dict get $first $current] : $current}]
  set base [expr {[dict exists $depth $current] ? [dict get $depth $current] : 0}]
  foreach member [lreverse $path] {
    if {![dict exists $first $member]} {
      incr base
      dict set first $member $head
      dict set depth $member $base
    }
  }
}
set longest [dict create]
dict for {name head} $first {
  if {![dict exists $longest $head] || [dict get $depth $name] > [dict get $longest $head]} {
    dict set longest $head [dict get $depth $name]
  }
}
set removed {}
dict for {name head} $first {
  if {[dict get $longest $head] >= $::env(IPRX_REBUFFER_CHAIN_LIMIT)} {
    lappend removed $name
  }
}
set chains 0
dict for {head length} $longest {
  if {$length >= $::env(IPRX_REBUFFER_CHAIN_LIMIT)} {
    incr chains
  }
}
puts "place repair: [array size ::iprx_rebuffers] rebuffer cells, $chains chains of\
  $::env(IPRX_REBUFFER_CHAIN_LIMIT) or more with [llength $removed] cells removed"
if {[llength $removed]} {
  remove_buffers {*}$removed
  repair_design -max_utilization $max_utilization -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

  # A second pass that only sizes, so it strings no new chain.
  repair_timing -setup -setup_margin $::env(IPRX_SETUP_MARGIN) -repair_tns $::env(IPRX_REPAIR_TNS) \
    -sequence unbuffer,sizeup,swap -max_utilization $max_utilization -verbose
}

# LEGALIZATION
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
utl::info FLW 903 "Placement violations after repair: [check_placement -verbose]."
estimate_parasitics -placement
report_tns
report_wns
