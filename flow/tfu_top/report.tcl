# ============================================================================
# report.tcl : placed timing at SS by mode, congestion and shapes
# ============================================================================

# One session a mode, as sign-off reads them. The flow mode also routes
# globally for the congestion figures and writes the shapes for the picture.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set mode $::env(TOP_REPORT_MODE)
set reports $::env(TOP_REPORTS)
file mkdir $reports
cd $::env(TOP_ROOT)
if {$mode eq "flow"} {
  read_sdc constraints/tfu_top.sdc
} else {
  read_sdc constraints/tfu_top_$mode.sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

set timing [open $reports/timing_$mode.rpt w]
puts $timing "mode $mode, placement parasitics, ideal clocks"
close $timing
report_worst_slack -max -digits 1 >> $reports/timing_$mode.rpt
report_tns -digits 1 >> $reports/timing_$mode.rpt
report_worst_slack -min -digits 1 >> $reports/timing_$mode.rpt
report_checks -corner slow -path_delay max -group_path_count 60 -endpoint_path_count 1 \
  -format end >> $reports/timing_$mode.rpt
report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout cap slew} \
  -digits 1 >> $reports/timing_$mode.rpt
report_check_types -max_slew -max_capacitance -violators >> $reports/timing_$mode.rpt

# Worst setup slack by interface, to tell the port budgets from the spine
proc worst_slack {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

proc interface_summary {path} {
  set summary [open $path w]
  set registers [all_registers -clock_pins]
  set slice_pins [get_pins -of_objects [get_cells u_slice_*]]
  foreach {label from to} [list \
      "req_ in"       [get_ports {req_valid req_data[*]}]        {} \
      "res_ready in"  [get_ports res_ready]                      {} \
      "l1_ in"        [get_ports {l1_credit l1_ret_*}]           {} \
      "lrb_in"        [get_ports {lrb_in[*]}]                    {} \
      "apb_ in"       [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}] {} \
      "to req_ready"  {}                                         [get_ports req_ready] \
      "to res_"       {}                                         [get_ports {res_valid res_data[*]}] \
      "to l1_"        {}                                         [get_ports {l1_req_*}] \
      "to lrb_out"    {}                                         [get_ports {lrb_out[*]}] \
      "to slices"     $registers                                 $slice_pins \
      "from slices"   $slice_pins                                {} \
      "registers"     $registers                                 [all_registers -data_pins]] {
    set options {}
    if {$from ne ""} {
      lappend options -from $from
    }
    if {$to ne ""} {
      lappend options -to $to
    }
    puts $summary [format "%-14s %10s ps" $label [worst_slack {*}$options]]
  }
  close $summary
}

interface_summary $reports/interfaces_$mode.rpt

if {$mode ne "flow"} {
  exit
}

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose -resistance_aware -congestion_report_file $reports/congestion.rpt

# The same summary with the layers that global routing gave each net
estimate_parasitics -global_routing
interface_summary $reports/interfaces_${mode}_routed.rpt

# ----------------------------------------------------------------------------
# Shapes for the picture
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set shapes [open $reports/placed.shapes w]
proc box_of {object} {
  set box [$object getBBox]
  return [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
puts $shapes "die [box_of $block]"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[regexp {^TAP} $master]} {
    set kind tap
  } elseif {[regexp {^(SDFH|DFF)} $master]} {
    set kind [expr {[regexp {lrb|load_return} [$inst getName]] ? "stage" : "flop"}]
  } elseif {[regexp {^ICG} $master]} {
    set kind gate
  } elseif {[regexp {^(BUF|INV|HB)} $master]} {
    set kind buffer
  } else {
    set kind logic
  }
  puts $shapes "$kind [box_of $inst]"
}
foreach bterm [$block getBTerms] {
  puts $shapes "pin [box_of $bterm]"
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  puts $shapes [format "net %.3f %.3f %.3f %.3f" [ord::dbu_to_microns [lindex $xs 0]] \
    [ord::dbu_to_microns [lindex $ys 0]] [ord::dbu_to_microns [lindex $xs end]] [ord::dbu_to_microns [lindex $ys end]]]
}
close $shapes
