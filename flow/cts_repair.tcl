# ============================================================================
# cts_repair.tcl : Port budgets on the built tree, then repair
# ============================================================================

# The port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
source $::env(RSP_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
