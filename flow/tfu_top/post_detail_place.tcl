# ============================================================================
# post_detail_place.tcl : setup repair on the placed top
# ============================================================================

# The stock flow repairs setup only after the clock tree. The spine's long
# nets are known once placed, so setup is repaired here with ideal clocks.
# Setup repair left slews of up to 390 ps on the long nets to the output
# buffers, so the slew limits are repaired again before legalising.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_design -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
