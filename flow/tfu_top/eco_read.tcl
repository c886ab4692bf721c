# ============================================================================
# eco_read.tcl : one mode of the routed top at its corners
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set eco_corners $::env(ECO_CORNERS)
set eco_mode    $::env(ECO_MODE)

# Slack is judged with one corner a session, as at sign-off: with both
# loaded, the fast corner's clock latency mixes in slow delays. On run 05
# that moved hold at FF by 0.6 ps and at SS by 4.2 ps.
source_env_var_if_exists PLATFORM_TCL
define_corners {*}$eco_corners
foreach corner $eco_corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(LAYER_PARASITICS_FILE)

# Parasitics and constraints in sign-off's order: the port budgets count
# from the mean clock arrival, which the SDC measures on the extracted
# wires, and the loads that it sets reach the nets only when the SPEF is
# read again.
proc read_parasitics {} {
  foreach corner $::eco_corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_PARASITICS).spef
  }
}
read_parasitics

set ::clock_tree_built 1
set flow_directory [pwd]
cd $::env(TOP_ROOT)
source constraints/tfu_top_$eco_mode.sdc
cd $flow_directory

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
read_parasitics

# ----------------------------------------------------------------------------
# Slack report
# ----------------------------------------------------------------------------

# Worst slack and failing endpoints of one side at one corner
proc corner_slack {corner side} {
  set worst inf
  foreach path [find_timing_paths -corner $corner -path_delay $side] {
    set worst [expr {min($worst, [$path slack])}]
  }
  set count [llength [find_timing_paths -corner $corner -path_delay $side -group_path_count 1000000 \
                        -endpoint_path_count 1 -slack_max 0]]
  format "%7.1f ps (%d)" [expr {$worst * 1e12}] $count
}

proc report_eco_slack {label} {
  foreach corner $::eco_corners {
    puts [format "ECO %-14s %-5s %-4s setup %s  hold %s" $label $::eco_mode $corner \
      [corner_slack $corner max] [corner_slack $corner min]]
  }
}
