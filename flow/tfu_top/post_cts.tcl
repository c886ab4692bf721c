# ============================================================================
# post_cts.tcl : port budgets on the built tree, then repair
# ============================================================================

# The budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again before setup and hold repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
