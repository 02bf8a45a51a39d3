# TIMING REPAIR

# The port budgets count from the registers' mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement
report_clock_skew -digits 3
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
