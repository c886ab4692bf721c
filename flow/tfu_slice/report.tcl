# ============================================================================
# report.tcl : summary of the placed slice in one mode
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set mode    $::env(SLICE_REPORT_MODE)
set summary [open $::env(SLICE_SUMMARY) a]
set reports $::env(SLICE_REPORTS)
file mkdir $reports

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc note {text} {
  global summary
  puts $text
  puts $summary $text
}

# The mode files source the common SDC by a path from the project root.
cd $::env(SLICE_ROOT)
if {$mode eq "flow"} {
  read_sdc constraints/tfu_slice.sdc
} else {
  read_sdc constraints/tfu_slice_$mode.sdc
}
estimate_parasitics -placement

# ============================================================================
# Cells, area and Vt
# ============================================================================

if {$mode eq "flow"} {
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set scan_flops 0
  set gates 0
  set by_vt [dict create L 0 R 0 SL 0]
  set area_by_vt [dict create L 0.0 R 0.0 SL 0.0]

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set name [$master getName]
    if {[string match TAPCELL* $name] || ![$master isCore]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      dict incr by_vt $vt
      dict set area_by_vt $vt [expr {[dict get $area_by_vt $vt] + $area}]
    }
    if {[string match SDF* $name]} {
      incr scan_flops
    }
    if {[string match ICG* $name]} {
      incr gates
    }
  }

  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  note "Placed slice"
  note [format "  %-28s %10.3f x %.3f um" core [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
  note [format "  %-28s %10d" "standard cells" $cells]
  note [format "  %-28s %10.1f um2" "cell area" $cell_area]
  note [format "  %-28s %10.1f um2" "macro area" $macro_area]
  note [format "  %-28s %10.1f %%" "utilization (no taps)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  note [format "  %-28s %10d" "scan flops" $scan_flops]
  note [format "  %-28s %10d" "clock gates" $gates]
  foreach vt {L R SL} label {LVT RVT SLVT} {
    note [format "  %-28s %10.1f %% of cells, %.1f %% of area" $label \
      [expr {100.0 * [dict get $by_vt $vt] / $cells}] \
      [expr {100.0 * [dict get $area_by_vt $vt] / $cell_area}]]
  }

  set channel [open $::env(RESULTS_DIR)/scan_chains.txt]
  set lengths [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\d+) } $line -> chain]} {
      dict incr lengths $chain
    }
  }
  close $channel
  note "  scan chain lengths           [dict values $lengths]"

  # shapes for the picture and the RUDY map
  set shapes [open $::env(SLICE_SHAPES) w]
  proc shape {kind box} {
    global shapes dbu
    puts $shapes [format "%s %.3f %.3f %.3f %.3f" $kind \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
  shape die [$block getDieArea]
  shape core $core
  foreach blockage [$block getBlockages] {
    shape keepout [$blockage getBBox]
  }
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      shape macro [$inst getBBox]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
          shape macropin [$iterm getBBox]
        }
      }
      continue
    }
    switch -glob $name {
      TAPCELL* { set kind tap }
      SDF*     -
      DFF*     { set kind flop }
      ICG*     { set kind gate }
      BUF*     -
      INV*     -
      HB*      { set kind buffer }
      default  { set kind logic }
    }
    shape $kind [$inst getBBox]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        shape pin $box
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set xs {}
    set ys {}
    # a macro pin at its own place, a cell pin at the cell's centre
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
      } else {
        set box [[$iterm getInst] getBBox]
      }
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    puts $shapes [format "net %.3f %.3f %.3f %.3f" \
      [expr {double([tcl::mathfunc::min {*}$xs]) / $dbu}] [expr {double([tcl::mathfunc::min {*}$ys]) / $dbu}] \
      [expr {double([tcl::mathfunc::max {*}$xs]) / $dbu}] [expr {double([tcl::mathfunc::max {*}$ys]) / $dbu}]]
  }
  close $shapes
}

# ============================================================================
# Timing
# ============================================================================

set paths $reports/place_$mode.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $paths
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 >> $paths

set setup_wns [sta::worst_slack -corner slow -max]
set setup_tns [sta::total_negative_slack -corner slow -max]
set hold_wns  [sta::worst_slack -corner fast -min]
set failing   [sta::endpoint_violation_count max]

note [format "  %-6s setup WNS %7.1f ps  TNS %9.1f ps  (SS)   failing endpoints %5d   hold WNS %6.1f ps (FF)" \
  $mode $setup_wns $setup_tns $failing $hold_wns]

close $summary

# ============================================================================
# Congestion
# ============================================================================

# Global routing on the placed cells gives the congestion that the RUDY map
# only estimates. It runs after the timing above, which it would change, and
# its result is not saved.
if {$mode eq "flow"} {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
}
