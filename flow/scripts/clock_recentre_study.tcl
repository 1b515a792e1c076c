# Study, not part of the flow: the tree database with its clock buffers moved
# to their loads' centre (clock_recentre.tcl), long clock wires repaired and
# the buffers legalized, written to IPRX_RECENTRE_OUT for the clock check.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_1_cts.sdc
set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] clock_recentre.tcl]
iprx_clock_recentre $::env(IPRX_RECENTRE_MIN) $::env(IPRX_RECENTRE_SPAN)
set ::clock_tree_built 1
source $::env(IPRX_SDC_DIR)/flow.sdc
estimate_parasitics -placement
repair_clock_nets
detailed_placement -max_displacement $::env(IPRX_MAX_DISPLACEMENT)
check_placement -verbose
write_db $::env(IPRX_RECENTRE_OUT)
