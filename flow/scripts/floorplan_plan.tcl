# Channel and gap sizes come from the flow configuration.
set ::iprx_plan [dict create \
  bank_master RM_IHPSG13_1P_2048x64_c2_bm_bist \
  table_master RM_IHPSG13_1P_256x32_c2_bm_bist \
  map_master RM_IHPSG13_1P_256x16_c2_bm_bist \
  fifo_master RM_IHPSG13_2P_512x32_c2_bm_bist \
  channel_a $::env(IPRX_CHANNEL_A) \
  channel_b $::env(IPRX_CHANNEL_B) \
  tier_gap 10.0 \
  column_gap $::env(IPRX_COLUMN_GAP) \
  strip_logic $::env(IPRX_STRIP_LOGIC) \
  strip_gap 20.0 \
  halo 10.0]

proc iprx_plan_get {key} {
  return [dict get $::iprx_plan $key]
}

proc iprx_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "macro master $name is not loaded"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc iprx_instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Roles by master, then by name: media banks 0-5 before FEC banks 0-2.
proc iprx_macro_roles {} {
  set banks [iprx_instances_of [iprx_plan_get bank_master]]
  set tables [iprx_instances_of [iprx_plan_get table_master]]
  set maps [iprx_instances_of [iprx_plan_get map_master]]
  set fifos [iprx_instances_of [iprx_plan_get fifo_master]]
  if {[llength $banks] != 9 || [llength $tables] != 2 || [llength $maps] != 1 || [llength $fifos] != 1} {
    error "macro plan expects 9, 2, 1 and 1 instances of the bank, table, map and FIFO SRAMs,\
      found [llength $banks], [llength $tables], [llength $maps] and [llength $fifos]"
  }

  set fec [lsearch -all -inline -regexp -nocase $banks {fec}]
  if {[llength $fec] == 3} {
    set media [lsearch -all -inline -not -regexp -nocase $banks {fec}]
  } else {
    set media [lrange $banks 0 5]
    set fec [lrange $banks 6 8]
  }

  set arrival [lsearch -inline -regexp -nocase $tables {arriv|log}]
  set descriptor [lsearch -inline -regexp -nocase $tables {desc}]
  if {$arrival eq "" || $descriptor eq "" || $arrival eq $descriptor} {
    utl::warn FLW 902 "Descriptor and arrival log SRAMs not told apart by name; taking them in name order."
    lassign $tables descriptor arrival
  }

  return [dict create media $media fec $fec descriptor $descriptor arrival $arrival \
    map [lindex $maps 0] fifo [lindex $fifos 0]]
}

# Narrowest core: three bank columns, and on each side the rotated SRAMs of
# that strip with room for their logic.
proc iprx_plan_strips {} {
  lassign [iprx_master_size [iprx_plan_get table_master]] table_width table_height
  lassign [iprx_master_size [iprx_plan_get fifo_master]] fifo_width fifo_height
  set logic [iprx_plan_get strip_logic]
  set gap [iprx_plan_get strip_gap]
  return [list [expr {$table_height + $logic + $gap}] [expr {$fifo_height + $logic + $gap}]]
}

# Core height: three bank tiers, channel A, the gap between the back-to-back
# tiers, and channel B.
proc iprx_plan_height {} {
  lassign [iprx_master_size [iprx_plan_get bank_master]] bank_width bank_height
  return [expr {3 * $bank_height + [iprx_plan_get channel_a] + [iprx_plan_get tier_gap] + [iprx_plan_get channel_b]}]
}

proc iprx_plan_min_width {} {
  lassign [iprx_master_size [iprx_plan_get bank_master]] bank_width bank_height
  lassign [iprx_plan_strips] west east
  return [expr {3 * $bank_width + 2 * [iprx_plan_get column_gap] + $west + $east}]
}

# Lower-left corner and orientation of every macro, in microns, for a core box.
proc iprx_plan_macros {core_x0 core_y0 core_x1 core_y1} {
  set roles [iprx_macro_roles]
  lassign [iprx_master_size [iprx_plan_get bank_master]] bank_width bank_height
  lassign [iprx_master_size [iprx_plan_get table_master]] table_width table_height
  lassign [iprx_master_size [iprx_plan_get map_master]] map_width map_height
  lassign [iprx_master_size [iprx_plan_get fifo_master]] fifo_width fifo_height
  lassign [iprx_plan_strips] west_min east_min
  set column_gap [iprx_plan_get column_gap]
  set gap [iprx_plan_get strip_gap]

  # Spare width is shared by the two strips.
  set columns [expr {3 * $bank_width + 2 * $column_gap}]
  set spare [expr {($core_x1 - $core_x0) - $columns - $west_min - $east_min}]
  set west [expr {$west_min + $spare / 2.0}]
  set east [expr {$core_x1 - $core_x0 - $columns - $west}]

  # BANK TIERS
  # Top tier flush with the north edge, pins down into channel A. The middle
  # tier is mirrored, pins up into channel A, and sits back to back with the
  # FEC tier, whose pins face channel B along the south edge.
  set top_y [expr {$core_y1 - $bank_height}]
  set middle_y [expr {$top_y - [iprx_plan_get channel_a] - $bank_height}]
  set bottom_y [expr {$middle_y - [iprx_plan_get tier_gap] - $bank_height}]
  if {$bottom_y - $core_y0 < [iprx_plan_get channel_b] - 1e-6} {
    error "channel B is [format %.1f [expr {$bottom_y - $core_y0}]] um high, below [iprx_plan_get channel_b] um"
  }

  set plan {}
  for {set column 0} {$column < 3} {incr column} {
    set x [expr {$core_x0 + $west + $column * ($bank_width + $column_gap)}]
    dict set plan [lindex [dict get $roles media] $column] [list $x $top_y R0]
    dict set plan [lindex [dict get $roles media] [expr {$column + 3}]] [list $x $middle_y MX]
    dict set plan [lindex [dict get $roles fec] $column] [list $x $bottom_y R0]
  }

  # WEST STRIP
  # R90 turns the pin edge to the east, toward the merge logic. Descriptor and
  # map sit low, below the MAC B pins.
  set descriptor_y [expr {$bottom_y}]
  dict set plan [dict get $roles descriptor] [list $core_x0 $descriptor_y R90]
  dict set plan [dict get $roles map] [list $core_x0 [expr {$descriptor_y + $table_width + $gap}] R90]

  # EAST STRIP
  # The FIFO pins face the east edge, where its SDI side and outputs are; its
  # top is level with the bottom of channel A. It stands a strip gap off the
  # bank column, so that no sliver of rows is left there, and the spare width
  # goes to its logic. The arrival log sits below it on the east edge, pins
  # turned west (R270) toward the core.
  set east_x0 [expr {$core_x1 - $east}]
  set fifo_x [expr {$east_x0 + $gap}]
  set fifo_y [expr {$top_y - [iprx_plan_get channel_a] - $fifo_width}]
  dict set plan [dict get $roles fifo] [list $fifo_x $fifo_y R90]
  dict set plan [dict get $roles arrival] [list [expr {$core_x1 - $table_height}] $bottom_y R270]

  return $plan
}

# Problems with the macros as placed: each in the core, on the manufacturing
# grid, at its planned place and orientation, fixed, and clear of the others.
proc iprx_macro_problems {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set plan [iprx_plan_macros \
    [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
  set problems {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![dict exists $plan $name]} {
      lappend problems "$name is not in the macro plan"
      continue
    }
    lassign [dict get $plan $name] x y orient
    if {[$inst getOrient] ne $orient} {
      lappend problems "$name is [$inst getOrient], planned $orient"
    }
    if {abs([ord::dbu_to_microns [$box xMin]] - $x) > 0.01 || abs([ord::dbu_to_microns [$box yMin]] - $y) > 0.01} {
      lappend problems "$name lies at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]], planned $x $y"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend problems "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach name [dict keys $plan] {
    if {[$block findInst $name] eq "NULL"} {
      lappend problems "$name is missing"
    }
  }
  return $problems
}
