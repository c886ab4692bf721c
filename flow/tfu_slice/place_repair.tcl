# ============================================================================
# place_repair.tcl : setup repair on placement parasitics
# ============================================================================

# The stock flow repairs setup at the floorplan, on wire-load estimates, and
# next after the clock tree. Placed timing is judged here, so setup is
# repaired on the placed netlist before detailed placement legalizes it.
estimate_parasitics -placement
repair_timing_helper -setup

# buffers from repair_design and from the repair above
global_connect
