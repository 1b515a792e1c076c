source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] place_repair.tcl]

# CLOCK GATES
set block [ord::get_db_block]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    incr gates
  }
}
set expected [odb::dbIntProperty_find $block iprx_clock_gates]
if {$expected eq "NULL" || $gates != [$expected getValue]} {
  error "clock gates: $gates after placement, [expr {$expected eq "NULL" ? "none" : [$expected getValue]}] after synthesis"
}
puts "clock gates: $gates"

# SUPPLIES
# Repair has added cells since the grid was built, and connects no supplies.
global_connect
source [file join [file dirname [info script]] supply_check.tcl]

# CONSTRAINTS
if {![check_setup -verbose]} {
  error "check_setup found unconstrained or unclocked logic after placement"
}
iprx_timing_report $::env(REPORTS_DIR)/3_5_place_timing.rpt "after repair and detailed placement"
