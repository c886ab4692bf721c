# ============================================================================
# tfu_slice_mbist.sdc : slice constraints in mode mbist
# ============================================================================

set sdc_mode mbist
source constraints/tfu_slice.sdc
