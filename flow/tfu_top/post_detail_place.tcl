# ============================================================================
# post_detail_place.tcl : setup repair on the placed top
# ============================================================================

# The stock flow repairs setup only after the clock tree. The spine's long
# nets are known once placed, so setup is repaired here with ideal clocks.
# Setup repair left slews of up to 390 ps on the long nets to the output
# buffers, so the slew limits are repaired again before legalising.
# This session starts without the flow's dont-use list, and repair placed
# x1p5 gates that the list excludes. The list is set again, with the larger
# scan flops released so that the result lanes can drive the wires over
# the slice row to the result port at the south edge.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]

# Setup is repaired in the functional mode, since with test_mode free the
# scan bypasses carry paths of about -140 ps that never carry data.
set functional_cases [list [get_ports {test_mode scan_en}] 0 [get_pins {u_mbist.bist_active$_*/QN}] 1]
foreach {pins value} $functional_cases {
  set_case_analysis $value $pins
}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
foreach {pins value} $functional_cases {
  unset_case_analysis $pins
}
repair_design -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
foreach {pins value} $functional_cases {
  set_case_analysis $value $pins
}
report_worst_slack -max -digits 1
report_tns -digits 1
foreach {pins value} $functional_cases {
  unset_case_analysis $pins
}
