# ============================================================================
# eco.tcl : hold repair on the routed slice
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLICE_ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]

cd $::env(SLICE_ROOT)
set ::clock_tree_built 1
read_sdc constraints/tfu_slice.sdc
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Parasitics
# ============================================================================

# One extraction serves both corners. Each corner reads it on its own,
# since a single read annotates only the first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_before.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

puts [format "ECO before: setup WNS %.1f ps (SS), hold WNS %.1f ps (FF), %d hold endpoints" \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] \
  [sta::endpoint_violation_count min]]

# ============================================================================
# Repair
# ============================================================================

set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Only new and resized cells may move, so the rest are locked around the
# legalization and released after it.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $locations [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The wires of every net on a new or moved cell are taken up and routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"

global_route -end_incremental
global_connect

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# ============================================================================
# Fill and save
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(SLICE_ECO_OUTPUT)
