source [file join [file dirname [info script]] timing_report.tcl]

# CONSTRAINTS ON THE BUILT TREE
# The flow drops SDC_FILE before this hook, so the flow constraints are found
# by their own path. The port budgets then count from the tree's mean arrival.
set ::clock_tree_built 1
source $::env(IPRX_SDC_DIR)/flow.sdc
estimate_parasitics -placement
iprx_timing_report $::env(REPORTS_DIR)/4_cts_timing_before.rpt "after the clock tree, before repair"

# REPAIR
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose

# SUPPLIES
global_connect
source [file join [file dirname [info script]] supply_check.tcl]

estimate_parasitics -placement
iprx_timing_report $::env(REPORTS_DIR)/4_cts_timing.rpt "after the clock tree and repair"
