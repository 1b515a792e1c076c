# The second session of a repair round: on the routed checkpoint that
# eco_repair.tcl wrote, 6_eco_repair_<round>_routed.odb, the antenna rounds,
# fill and supplies (eco_repair_finish.tcl). make repair IPRX_REPAIR_RESUME=1
# runs this session alone.
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(IPRX_REPAIR_ROUND)
set stem $::env(REPORTS_DIR)/6_eco_repair_$round
set checkpoint $::env(RESULTS_DIR)/6_eco_repair_${round}_routed.odb
if {![file exists $checkpoint]} {
  error "eco repair antennas: no checkpoint $checkpoint"
}
load_design 6_eco_repair_${round}_routed.odb 6_final.sdc
set_thread_count $::env(NUM_CORES)
puts "eco repair: round $round antenna session on $checkpoint"
source [file join [file dirname [info script]] eco_repair_finish.tcl]
