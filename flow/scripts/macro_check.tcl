source [file join [file dirname [info script]] floorplan_plan.tcl]

set problems [iprx_macro_problems]
foreach problem $problems {
  puts "macro placement: $problem"
}
if {[llength $problems]} {
  error "illegal macro placement"
}
