# ============================================================================
# post_cts.tcl  Port budgets on the built tree, then repair
# ============================================================================

# The port budgets count from the mean arrival of the tree, which exists only
# now, so the constraints are read again before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(CSB_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
