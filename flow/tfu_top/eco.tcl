# ============================================================================
# eco.tcl : slew and hold repair on the routed top
# ============================================================================

# After detailed routing the routed wires load some drivers more than the
# global route estimated, and the clock arrivals at the port registers move
# by tens of ps, so slew and hold misses appear that the repairs at global
# route did not see. They are repaired here on the routed database with the
# flow's extracted parasitics: repair_design for slew and capacitance, then
# hold with test_mode free, as in the flow. Only new and changed cells move,
# only their nets lose their wires, and the detailed router routes those
# nets again. Setup is not repaired here: its misses are on the result and
# L1 request interfaces, where sizing gains little (runs/tfu_top-05-route.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_input.odb 6_eco_input.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_input.spef
}
source $::env(PRE_FINAL_REPORT_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

proc report_slack {label} {
  puts [format "ECO %-12s setup WNS %7.1f ps  TNS %9.1f ps (SS)   hold WNS %7.1f ps  TNS %8.1f ps (FF)" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
  report_check_types -max_slew -max_capacitance -violators
}

report_slack before

# Every cell's master and place before the repairs
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ============================================================================
# Repairs
# ============================================================================

# Only the nets that the repairs change get global routes, so the detailed
# router draws only those and keeps every other wire. A full global route
# here gave every net a guide, and the detailed router then started over on
# all of them.
remove_fillers
global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10 -verbose
report_slack "after design"

# The margin covers the difference between these parasitics and the
# sign-off's own extraction: on run 05 this session read the worst hold
# 10.4 ps better than the sign-off (-42.7 against -53.1 ps at FF).
repair_timing -hold -hold_margin 15 -max_buffer_percent 20 -verbose
report_slack "after hold"

# ============================================================================
# Legalisation and routing of the changed nets
# ============================================================================

# Cells that kept master and place are locked, so only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net on a new, resized or moved cell are taken away, so
# that the router draws them again to the cells' new pins.
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: $changed new, resized or moved cells; wires of $destroyed nets removed"

global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The routing layers are those set in the database at the floorplan.
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

estimate_parasitics -global_routing
report_slack "after route (global-route estimate)"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
