# ============================================================================
# bad_floorplan_top.tcl : a placed top with three floorplan faults
# ============================================================================

# Bad input for scripts/check_targets.py, whose macro_legality, keepout and
# scan_chains items must fail on it. Writes $BAD_FLOORPLAN_ODB (default
# /tmp/bad_floorplan_top.odb) from $BAD_FLOORPLAN_SOURCE (default the
# top's placed database).
set source build/flow_top/results/asap7/tfu_top/base/3_place.odb
if {[info exists ::env(BAD_FLOORPLAN_SOURCE)]} {
  set source $::env(BAD_FLOORPLAN_SOURCE)
}
read_db $source
set block [ord::get_db_block]

# slice 3 no longer fixed
[$block findInst u_slice_3] setPlacementStatus PLACED

# a standard cell on slice 2
set box [[$block findInst u_slice_2] getBBox]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    puts "moved [$inst getName] onto u_slice_2"
    break
  }
}

# chain 36 broken at its first scan flop, past any buffers
set net [[$block findBTerm "scan_in\[36\]"] getNet]
set broken 0
for {set depth 0} {!$broken && $depth < 16} {incr depth} {
  set next NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      puts "disconnected [[$iterm getInst] getName]/SI"
      $iterm disconnect
      set broken 1
      break
    }
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal]} {
        set next [$out getNet]
      }
    }
  }
  if {$next eq "NULL"} {
    break
  }
  set net $next
}

write_db [expr {[info exists ::env(BAD_FLOORPLAN_ODB)] ? $::env(BAD_FLOORPLAN_ODB) : "/tmp/bad_floorplan_top.odb"}]
