# ============================================================================
# tfu_top_mbist.sdc : constraints in mode mbist
# ============================================================================

set ::tfu_mode mbist

# Scan and the reset bypass are held off while MBIST runs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# MBIST select active, so the controller's paths to the SRAMs are timed. The
# register keeps only QN, the inverse of the select.
set_case_analysis 0 [get_pins {u_mbist.bist_active$_*/QN}]

source constraints/tfu_top.sdc
