# TIMING AFTER THE TREE

# Port budgets count from the tree's mean arrival, so the constraints are read again now that it stands.
set ::clock_tree_built 1
read_sdc $::env(KILKEE_PC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(LAYOUT_DIR)/kilkee_pc/clock_balance.tcl

repair_timing_helper
detailed_placement
check_placement -verbose
