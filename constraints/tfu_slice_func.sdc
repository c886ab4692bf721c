# ============================================================================
# tfu_slice_func.sdc : slice constraints in mode func
# ============================================================================

set sdc_mode func
source constraints/tfu_slice.sdc
