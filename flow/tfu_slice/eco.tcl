# ============================================================================
# eco.tcl : threshold swaps on the routed slice
# ============================================================================

# Setup misses left after routing are closed by swapping the cells and
# registers of each failing path to their SLVT twin, which has the same footprint and pins,
# so no wire moves and only the GDS is written again. A swap that breaks
# hold at FF is taken back.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLICE_ECO_INPUT)/6_final.odb

cd $::env(SLICE_ROOT)
set ::clock_tree_built 1
read_sdc constraints/tfu_slice_func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SLICE_ECO_INPUT)/6_final.spef
}

set block [ord::get_db_block]
set db    [ord::get_db]

proc twin {master flavor} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem current] || $current eq $flavor} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem$flavor]
}

proc report_slack {label} {
  puts [format "ECO %-8s setup WNS %7.1f ps  TNS %8.1f ps (SS)   hold WNS %7.1f ps (FF)" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# Clock gates and the tree keep their masters. A launching register may
# change, since its clock pin's load hardly moves.
proc data_cell {inst} {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

report_slack before
set hold_before [sta::worst_slack -min]

# ============================================================================
# Setup
# ============================================================================

set swapped {}
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1]
  if {![llength $paths]} {
    break
  }
  set count 0
  foreach path $paths {
    foreach pin [lmap point [get_property $path points] {get_property $point pin}] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[dict exists $swapped [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      set faster [twin $master SL]
      if {$faster eq "NULL" || ![data_cell $inst]} {
        continue
      }
      dict set swapped [$inst getName] [$master getName]
      $inst swapMaster $faster
      incr count
    }
  }
  report_slack "round $round"
  puts "ECO round $round: [llength $paths] failing endpoints, $count cells to SLVT"
  if {!$count} {
    break
  }
}

# ============================================================================
# Hold
# ============================================================================

# A swapped cell on a path that now misses hold goes back to its master.
set restored 0
foreach path [find_timing_paths -path_delay min -slack_max [expr {min(0.0, $hold_before)}] -group_path_count 100 -endpoint_path_count 1] {
  foreach pin [lmap point [get_property $path points] {get_property $point pin}] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set name [$inst getName]
    if {[dict exists $swapped $name]} {
      $inst swapMaster [$db findMaster [dict get $swapped $name]]
      dict unset swapped $name
      incr restored
    }
  }
}
puts "ECO: [dict size $swapped] cells swapped to SLVT, $restored taken back for hold"

# Cells on the remaining hold misses go to RVT, one at a time, where setup
# stays met.
set slowed 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
  foreach pin [lmap point [get_property $path points] {get_property $point pin}] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    set slower [twin $master R]
    if {$slower eq "NULL" || ![data_cell $inst] || [sta::worst_slack -min] >= 0} {
      continue
    }
    $inst swapMaster $slower
    if {[sta::worst_slack -max] < 0} {
      $inst swapMaster $master
    } else {
      incr slowed
    }
  }
}
puts "ECO: $slowed cells to RVT for hold"
report_slack after

write_db $::env(SLICE_ECO_OUTPUT)/6_1_fill.odb
