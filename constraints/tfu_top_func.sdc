# ============================================================================
# tfu_top_func.sdc : constraints in mode func
# ============================================================================

set ::tfu_mode func

# Scan and the reset bypass are held off in functional use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# MBIST select inactive, so the slices' SRAMs see the functional path. The
# register keeps only QN, the inverse of the select.
set_case_analysis 1 [get_pins {u_mbist.bist_active$_*/QN}]

source constraints/tfu_top.sdc
