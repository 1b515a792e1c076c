# Resume a repair round (eco_repair.tcl) from its routed checkpoint,
# 6_eco_repair_<round>_routed.odb, written after the round's first detailed
# route and before its diodes: the antenna rounds, fill and supplies run
# again from there (eco_repair_finish.tcl). It serves when the route after
# the diodes has to be stopped (make repair IPRX_REPAIR_RESUME=1).
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(IPRX_REPAIR_ROUND)
set stem $::env(REPORTS_DIR)/6_eco_repair_$round
set checkpoint $::env(RESULTS_DIR)/6_eco_repair_${round}_routed.odb
if {![file exists $checkpoint]} {
  error "eco repair resume: no checkpoint $checkpoint"
}
load_design 6_eco_repair_${round}_routed.odb 6_final.sdc
set_thread_count $::env(NUM_CORES)
puts "eco repair: round $round resumed from $checkpoint"
source [file join [file dirname [info script]] eco_repair_finish.tcl]
