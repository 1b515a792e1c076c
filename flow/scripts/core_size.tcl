set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# AREAS
# Utilization is standard-cell area over core area less macro area. The cells
# are counted as they will be placed: without ABC buffers, with scan flops.
set cell_area 0.0
set buffer_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regexp {^sg13g2_buf_} $name]} {
    set buffer_area [expr {$buffer_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^sg13g2_(df\w+)$} $name -> flop]} {
    set twin [[ord::get_db] findMaster sg13g2_s$flop]
    if {$twin ne "NULL"} {
      set twin_area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
      set scan_area [expr {$scan_area + $twin_area - $area}]
    }
  }
}
# ABC buffers are removed in this step, so they do not size the core.
if {!$::env(REMOVE_ABC_BUFFERS)} {
  set cell_area [expr {$cell_area + $buffer_area}]
}
set placed_area [expr {$cell_area + $scan_area}]

# DIMENSIONS
# The three SRAM tiers and their channels fix the height. The width gives the
# target utilization, within the aspect limits and no narrower than the macros.
source [file join [file dirname [info script]] floorplan_plan.tcl]
set height [expr {ceil([iprx_plan_height] / $row_height - 1e-6) * $row_height}]
set width_area [expr {($placed_area / $::env(IPRX_TARGET_UTILIZATION) + $macro_area) / $height}]
set width_min [expr {$::env(IPRX_ASPECT_MIN) * $height}]
set width_max [expr {$::env(IPRX_ASPECT_MAX) * $height}]
set width_macros [iprx_plan_min_width]
set width [expr {max($width_area, $width_min, $width_macros)}]
# At RTL freeze the outline is fixed from the routed netlist.
if {[info exists ::env(IPRX_CORE_WIDTH)] && $::env(IPRX_CORE_WIDTH) ne ""} {
  if {$::env(IPRX_CORE_WIDTH) < $width_macros} {
    error "core width $::env(IPRX_CORE_WIDTH) um is below the [format %.1f $width_macros] um that the macros need"
  }
  set width $::env(IPRX_CORE_WIDTH)
}
if {$width > $width_max} {
  utl::warn FLW 901 "Core width [format %.1f $width] um exceeds aspect $::env(IPRX_ASPECT_MAX); limited to [format %.1f $width_max] um."
  set width $width_max
}
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]

set margin_x [expr {ceil($::env(IPRX_DIE_MARGIN) / $site_width - 1e-6) * $site_width}]
set margin_y [expr {ceil($::env(IPRX_DIE_MARGIN) / $row_height - 1e-6) * $row_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]

set free_area [expr {$width * $height - $macro_area}]
set report [open $::env(REPORTS_DIR)/2_core_size.rpt w]
foreach {label value} [list \
  "standard cells, no buffers (um2)" $cell_area \
  "ABC buffers (um2)" $buffer_area \
  "scan replacement (um2)" $scan_area \
  "macros (um2)" $macro_area \
  "channel A (um)" [iprx_plan_get channel_a] \
  "channel B (um)" [iprx_plan_get channel_b] \
  "column gaps (um)" [iprx_plan_get column_gap] \
  "width for utilization (um)" $width_area \
  "width for macros (um)" $width_macros \
  "width for aspect (um)" $width_min \
  "core width (um)" $width \
  "core height (um)" $height \
  "aspect" [expr {$width / $height}] \
  "expected utilization (%)" [expr {100.0 * $placed_area / $free_area}]] {
  set line [format "%-34s %12.2f" $label $value]
  puts $report $line
  puts "core size: $line"
}
close $report
