# ============================================================================
# global_route_report.tcl : slack and congestion at global route
# ============================================================================

set summary [open $::env(SLICE_SUMMARY) a]

set setup_wns [sta::worst_slack -corner slow -max]
set setup_tns [sta::total_negative_slack -corner slow -max]
set hold_wns  [sta::worst_slack -corner fast -min]
set hold_tns  [sta::total_negative_slack -corner fast -min]
set failing   [sta::endpoint_violation_count max]
set hold_fail [sta::endpoint_violation_count min]

set line [format "  %-6s setup WNS %7.1f ps  TNS %9.1f ps  (SS)   failing endpoints %5d   hold WNS %6.1f ps  TNS %7.1f ps (FF)  failing %4d" \
  global $setup_wns $setup_tns $failing $hold_wns $hold_tns $hold_fail]
puts $line
puts $summary "Globally routed slice"
puts $summary $line
close $summary

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $::env(REPORTS_DIR)/5_1_grt_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 >> $::env(REPORTS_DIR)/5_1_grt_paths.txt
