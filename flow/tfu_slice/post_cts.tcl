# ============================================================================
# post_cts.tcl : port budgets and timing repair after the tree
# ============================================================================

# The port delays count from the mean arrival at the registers, which only
# exists once the tree is built, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement

repair_timing_helper

set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
