# ============================================================================
# tfu_top_shift.sdc : constraints in mode shift
# ============================================================================

set ::tfu_mode shift

# Test mode bypasses the reset synchronisers. scan_en stays free, so shift
# and capture paths are both timed.
set_case_analysis 1 [get_ports test_mode]

source constraints/tfu_top.sdc
