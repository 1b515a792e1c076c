source [file join [file dirname [info script]] scan_util.tcl]

set block [ord::get_db_block]

# SCAN REPLACEMENT
# On IHP scan_replace crashes once the power grid is built, so it runs here.
scan_replace

# Until the chains are stitched after placement, every scan input is fed from
# its own register's output, so that placement sees no pull toward the scan
# ports. The enable is connected for good.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![iprx_is_flop $master]} {
    continue
  }
  if {![iprx_is_scan_flop $master]} {
    lappend plain_flops [$inst getName]
    continue
  }
  incr scan_flops
  [$inst findITerm SCE] connect $scan_enable
  set output [iprx_flop_output $inst]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
  }
  [$inst findITerm SCD] connect [$output getNet]
}
puts "scan: $scan_flops scan registers"
if {[llength $plain_flops]} {
  error "scan: registers without a scan twin: [lrange $plain_flops 0 9]"
}

# CLOCK GATES
# The platform lists the gate cell as don't-use, so synthesis and repair never
# add or resize one. The gates of the RTL are counted here and again after
# placement. A do-not-touch mark would keep them too, but it stops buffering
# of every net into them.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    incr gates
  }
}
odb::dbIntProperty_create $block iprx_clock_gates $gates
puts "clock gates: $gates"

# CONSTRAINTS
if {![check_setup -verbose]} {
  error "check_setup found unconstrained or unclocked logic"
}
