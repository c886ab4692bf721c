# ============================================================================
# eco_read.tcl : one corner and one mode of the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set eco_corner $::env(ECO_CORNER)
set eco_mode   $::env(ECO_MODE)

# One corner a session, as at sign-off. With both loaded, the fast corner's
# clock latency mixed in slow delays, and hold repaired in such a session
# still failed at sign-off.
source_env_var_if_exists PLATFORM_TCL
foreach lib $::env([string toupper $eco_corner]_LIB_FILES) {
  read_liberty $lib
}

read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(LAYER_PARASITICS_FILE)

# Parasitics and constraints in sign-off's order: the port budgets count
# from the mean clock arrival, which the SDC measures on the extracted
# wires, and the loads that it sets reach the nets only when the SPEF is
# read again.
set parasitics $::env(RESULTS_DIR)/$::env(ECO_PARASITICS).spef
read_spef $parasitics

set ::clock_tree_built 1
set flow_directory [pwd]
cd $::env(TOP_ROOT)
source constraints/tfu_top_$eco_mode.sdc
cd $flow_directory

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
read_spef $parasitics

# ----------------------------------------------------------------------------
# Slack report
# ----------------------------------------------------------------------------

proc failing_endpoints {side} {
  set count 0
  foreach path [sta::find_timing_paths -path_delay $side -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 0] {
    incr count
  }
  return $count
}

proc report_eco_slack {label} {
  global eco_corner eco_mode
  puts [format "ECO %-14s %-5s %-4s setup %7.1f ps (%d)  hold %7.1f ps (%d)  TNS %9.1f / %8.1f ps" \
    $label $eco_mode $eco_corner \
    [sta::worst_slack -max] [failing_endpoints max] \
    [sta::worst_slack -min] [failing_endpoints min] \
    [sta::total_negative_slack -max] [sta::total_negative_slack -min]]
}
