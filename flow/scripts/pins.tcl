source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set roles [iprx_macro_roles]

proc iprx_box_um {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc iprx_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    error "pins: no port matches $patterns"
  }
  return $names
}

# Channel A lies between the top tier (media banks 0-2) and the middle tier.
lassign [iprx_box_um [$block findInst [lindex [dict get $roles media] 0]]] west_x0 top_y0
lassign [iprx_box_um [$block findInst [lindex [dict get $roles media] 3]]] - - - middle_y1
lassign [iprx_box_um [$block findInst [lindex [dict get $roles media] 2]]] - - east_x1
set fifo [iprx_box_um [$block findInst [dict get $roles fifo]]]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]

# WEST EDGE
# MAC A enters beside channel A, where its receive path sits, and MAC B below.
set a_y0 [expr {$middle_y1 - 200.0}]
set a_y1 [expr {$top_y0 + 200.0}]
set b_y0 [expr {$a_y0 - 500.0}]
set_io_pin_constraint -region left:$a_y0-$a_y1 -pin_names [iprx_ports {mac_a_*}]
set_io_pin_constraint -region left:$b_y0-$a_y0 -pin_names [iprx_ports {mac_b_* core_clk core_rst_n}]

# EAST EDGE
# SDI outputs beside the FIFO, frequency word and SDI clock and reset alike.
set_io_pin_constraint -region right:[lindex $fifo 1]-[lindex $fifo 3] \
  -pin_names [iprx_ports {sdi_out_* freq_* sdi_clk sdi_rst_n}]

proc iprx_scan_ports {chains} {
  set names {}
  foreach chain $chains {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      if {[[ord::get_db_block] findBTerm $port] eq "NULL"} {
        error "pins: no port $port"
      }
      lappend names $port
    }
  }
  return $names
}

# NORTH EDGE
# Only over the strips beside the bank columns: the top tier is flush with
# this edge and leaves no room for pins.
set_io_pin_constraint -region top:0-[expr {$west_x0 - 5.0}] \
  -pin_names [concat [iprx_ports {test_mode scan_en}] [iprx_scan_ports {0 1 2}]]
set_io_pin_constraint -region top:[expr {$east_x1 + 5.0}]-$die_x1 \
  -pin_names [concat [iprx_ports {ring_*}] [iprx_scan_ports {3 4 5 6 7}]]
