# ============================================================================
# stage_report.tcl : timing, clocks and area of a built stage
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLICE_REPORT_ODB)
source $::env(LAYER_PARASITICS_FILE)

set mode    $::env(SLICE_REPORT_MODE)
set stage   $::env(SLICE_REPORT_STAGE)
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
set ::clock_tree_built 1
if {$mode eq "flow"} {
  read_sdc constraints/tfu_slice.sdc
} else {
  read_sdc constraints/tfu_slice_$mode.sdc
}

# The extracted file is read for each corner, since one read serves only
# the first corner and leaves the fast hold several ps off.
if {[info exists ::env(SLICE_REPORT_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SLICE_REPORT_SPEF)
  }
} else {
  estimate_parasitics -placement
}

# ============================================================================
# Cells and area
# ============================================================================

if {$mode eq "flow"} {
  set cells      0
  set cell_area  0.0
  set hold       0
  set tree       0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || ![$master isCore] || [string match TAPCELL* $name] \
        || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match hold* [$inst getName]]} {
      incr hold
    }
    if {[regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
      incr tree
    }
  }
  note [format "Slice after %s" $stage]
  note [format "  %-28s %10d" "standard cells" $cells]
  note [format "  %-28s %10.1f um2" "cell area" $cell_area]
  note [format "  %-28s %10d" "clock tree buffers" $tree]
  note [format "  %-28s %10d" "hold buffers" $hold]
}

# ============================================================================
# Clock arrivals
# ============================================================================

# Mean, spread and the registers on port paths against the mean, as the
# sign-off clocks check judges them (ASAP7: within 30 ps).
proc port_registers {} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
      continue
    }
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match {SDF*} $master] || [string match {DFF*} $master]} {
          if {[[$iterm getMTerm] getName] ne "SE"} {
            dict set found [$inst getName] 1
          }
        } elseif {[string match BUF* $master]} {
          set other [expr {[$iterm isOutputSignal] ? [$inst findITerm A] : [$inst findITerm Y]}]
          if {[$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

if {$mode eq "flow"} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set by_name {}
  dict for {pin corners} $pins {
    dict set by_name [sta::get_full_name $pin] $corners
  }
  set port_flops {}
  foreach flop [port_registers] {
    lappend port_flops "[string map {\\ {}} $flop]/CLK"
  }

  dict for {corner mean} $means {
    set times {}
    dict for {pin corners} $by_name {
      lappend times [dict get $corners $corner]
    }
    set times [lsort -real $times]
    set worst 0.0
    foreach pin $port_flops {
      if {[dict exists $by_name $pin]} {
        set worst [expr {max($worst, abs([dict get $by_name $pin $corner] - $mean))}]
      }
    }
    note [format "  clock %-5s mean %6.1f ps  registers %6.1f to %6.1f ps  port registers within %5.1f ps of the mean (%d)" \
      $corner [expr {$mean * 1e12}] [expr {[lindex $times 0] * 1e12}] [expr {[lindex $times end] * 1e12}] \
      [expr {$worst * 1e12}] [llength $port_flops]]
  }

  foreach sram [get_cells -filter "ref_name==fakeram7_64x256" *] {
    set pin [get_pins -of_objects $sram -filter "name==clk"]
    note [format "  SRAM %-24s clock pin %6.1f ps (FF early)  %6.1f ps (SS late)  slew %5.1f ps (SS)" \
      [get_full_name $sram] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
      [get_property $pin slew_max_rise]]
  }
}

# ============================================================================
# Timing
# ============================================================================

set paths $reports/${stage}_$mode.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $paths
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 >> $paths

set setup_wns [sta::worst_slack -corner slow -max]
set setup_tns [sta::total_negative_slack -corner slow -max]
set hold_wns  [sta::worst_slack -corner fast -min]
set hold_tns  [sta::total_negative_slack -corner fast -min]
set failing   [sta::endpoint_violation_count max]
set hold_fail [sta::endpoint_violation_count min]

note [format "  %-6s setup WNS %7.1f ps  TNS %9.1f ps  (SS)   failing endpoints %5d   hold WNS %6.1f ps  TNS %7.1f ps (FF)  failing %4d" \
  $mode $setup_wns $setup_tns $failing $hold_wns $hold_tns $hold_fail]

close $summary
