# ============================================================================
# global_route.tcl : global route and repair of the top
# ============================================================================

# The stock step ends with an incremental route that refuses any overflow
# (GRT-0116). This one allows it in every route, so that a run with a few
# overflowing nets still reaches the detailed router, which reports them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# The clock tree and the repair after it add buffers of their own, so the
# nets that would cross a slice are looked for again.
source [file join [file dirname [info script]] clock_crossings.tcl]
move_off_crossings {SIGNAL CLOCK}
move_off_clock_crossings
set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS) -resistance_aware

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ============================================================================
# Repair
# ============================================================================

# Slew and capacitance first, then setup in the functional mode, then hold
# with test_mode free, as after the clock tree, then the port register
# regions. A resizer run after the regions' own edits stops with EST-0104
# (inconsistent parasitics state; seen again on run 07), so setup is not
# repaired after them. The resizer keeps the global routes of the nets that
# it changes, so the incremental route after it only follows the
# legalisation.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -resistance_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing

# ============================================================================
# Clock leaves
# ============================================================================

# On run 07 the repair stage after routing buffered 23 clock leaves with
# edges over 75 ps at SS, some with five repeaters. Their delay came after
# the hold repair and the region correction, and cost 55 ps of hold at FF
# on u_address.line_base and 62 ps of port register skew. The same repair
# runs here on the global routes, 5 ps under the repair stage's limit,
# ahead of both. The specification's limit is 60 ps at TT, and on run 08's
# routed layout the worst clock pin read 64.6, 61.4 and 60.6 ps at SS, TT
# and FF: a leaf's edge is set by its wire, hardly by the corner. So the
# limit at SS here is 50 ps, 10 ps under the specification's, and the
# repair stage's 55 ps (run 08: 70 and 75 ps, which left 5 pins at 61.4
# ps at TT).
source [file join [file dirname [info script]] eco_clock.tcl]
global_route -start_incremental
split_far_leaves 50 BUFx12f_ASAP7_75t_L leaf
detailed_placement
global_route -end_incremental -allow_congestion -resistance_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_leaves.rpt
estimate_parasitics -global_routing

# ============================================================================
# Setup
# ============================================================================

# The block return into the far slices read -124.7 ps at SS on run 07's
# global routes (-84.3 ps on the placement estimate after the tree), once
# the slice's view held its input slew and derate: the placement estimate
# had hidden the long nets' resistance. Repairing the worst endpoint at a
# time (-repair_tns 0) met it on that database in 15 s; on run 05 a repair
# of every endpoint (-repair_tns 100) made no progress in 20 minutes. The
# margin keeps room for the routed wires and for the hold repair and the
# regions' delay buffers after it.
set functional_cases [list [get_ports {test_mode scan_en}] 0 [get_pins {u_mbist.bist_active$_*/QN}] 1]
proc repair_setup_functional {margin report} {
  foreach {pins value} $::functional_cases {
    set_case_analysis $value $pins
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $margin -repair_tns 0 -skip_gate_cloning -max_iterations 3000
  detailed_placement
  global_route -end_incremental -allow_congestion -resistance_aware \
    -congestion_report_file $::env(REPORTS_DIR)/$report
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  foreach {pins value} $::functional_cases {
    unset_case_analysis $pins
  }
}
repair_setup_functional 20 congestion_post_repair_setup.rpt

# ============================================================================
# Hold
# ============================================================================

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 60
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -resistance_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing

# ============================================================================
# Port register regions
# ============================================================================

# The regions were balanced at the tree on placement estimates. Here they
# are measured on the global routes and corrected by their delay buffers
# before detailed routing. A region moved to another tap may reach it
# across a slice, so the crossings are looked for again.
source [file join [file dirname [info script]] clock_regions.tcl]
find_region_pins
set ::taps [main_taps [[[ord::get_db_block] findBTerm clk] getNet]]
report_regions "global route"
correct_regions 3 {global_route -start_incremental} {
  move_off_clock_crossings
  detailed_placement
  global_route -end_incremental -allow_congestion -resistance_aware \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_regions.rpt
  estimate_parasitics -global_routing
}
report_regions "global route, corrected"

check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach {pins value} $functional_cases {
  set_case_analysis $value $pins
}
report_worst_slack -max -digits 1
report_tns -digits 1
foreach {pins value} $functional_cases {
  unset_case_analysis $pins
}

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
