read_db $::env(RESULTS_DIR)/1_synth.odb

set counts [dict create all 0 buffers 0 registers 0 gates 0 macros 0]
set areas [dict create all 0.0 buffers 0.0 registers 0.0 gates 0.0 macros 0.0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[regexp {^sg13g2_buf_} $name]} {
    set kind buffers
  } elseif {$name eq "sg13g2_slgcp_1"} {
    set kind gates
  } elseif {[$master isSequential]} {
    set kind registers
  } else {
    set kind ""
  }
  if {![$master isBlock]} {
    dict incr counts all
    dict set areas all [expr {[dict get $areas all] + $area}]
  }
  if {$kind ne ""} {
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
}

# ABC buffers are removed at the floorplan, so the count without them is the
# one that sizes the core.
puts [format "%-34s %8s %12s" "" cells "area (um2)"]
puts [format "%-34s %8d %12.0f" "standard cells" [dict get $counts all] [dict get $areas all]]
puts [format "%-34s %8d %12.0f" "  of which buffers" [dict get $counts buffers] [dict get $areas buffers]]
puts [format "%-34s %8d %12.0f" "standard cells without buffers" \
  [expr {[dict get $counts all] - [dict get $counts buffers]}] \
  [expr {[dict get $areas all] - [dict get $areas buffers]}]]
puts [format "%-34s %8d %12.0f" "registers" [dict get $counts registers] [dict get $areas registers]]
puts [format "%-34s %8d %12.0f" "clock gates" [dict get $counts gates] [dict get $areas gates]]
puts [format "%-34s %8d %12.0f" "SRAM macros" [dict get $counts macros] [dict get $areas macros]]
