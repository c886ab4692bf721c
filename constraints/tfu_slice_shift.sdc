# ============================================================================
# tfu_slice_shift.sdc : slice constraints in mode shift
# ============================================================================

set sdc_mode shift
source constraints/tfu_slice.sdc
