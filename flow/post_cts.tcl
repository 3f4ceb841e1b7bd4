# =============================================================================
# post_cts.tcl  constraints again on the built tree, then repair
# =============================================================================

# Port budgets count from the mean clock arrival, which is known only now.
set ::clock_tree_built 1
source $::env(DDRC_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
