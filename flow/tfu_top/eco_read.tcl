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

# A repair session after the round's first works on the database that the
# sessions before it changed, with the parasitics extracted before the
# round. Those sessions list the nets whose pins they changed, and such a
# net is read on the placement estimate, not on its old extraction. On run
# 09 these nets read as bare pins instead: the estimate covers only the
# nets that a session itself changes, and the extraction's net kept its old
# wire on the pins that remained (STA-1651 for the others). The block
# return runs that the first session had split then read 65 ps faster at FF
# than once routed (return_data[109] -6.2 ps against +58 ps and more), a
# slew repair buffer 158 um from sample_data[35] drove the pin with no wire
# (setup +289 ps read, -43.1 ps routed after a delay cell there), and the
# clock buffers that the first session put by line_base were read 16.6 ps
# early at FF.
set changed_file $::env(RESULTS_DIR)/$::env(ECO_INPUT)_changed.txt
set parasitics_file $::env(RESULTS_DIR)/$::env(ECO_PARASITICS).spef
set changed_nets {}
if {[file exists $changed_file]} {
  set stream [open $changed_file r]
  foreach name [split [string trim [read $stream]] "\n"] {
    dict set changed_nets $name 1
  }
  close $stream
}

# The extraction without the changed nets' sections
proc filter_spef {source target excluded} {
  set in  [open $source r]
  set out [open $target w]
  fconfigure $in -buffersize 1048576
  fconfigure $out -buffersize 1048576
  set ids {}
  set section header
  set skip 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {$skip} {
      if {[string match {\*END*} $line]} {
        set skip 0
      }
      continue
    }
    if {[string match {\*NAME_MAP*} $line]} {
      set section map
    } elseif {[string match {\*D_NET *} $line]} {
      set section nets
      if {[dict exists $ids [lindex [split $line] 1]]} {
        set skip 1
        incr dropped
        continue
      }
    } elseif {$section eq "map" && [regexp {^(\*[0-9]+) (.*)$} $line -> id name] && [dict exists $excluded $name]} {
      dict set ids $id 1
    }
    puts $out $line
  }
  close $in
  close $out
  return $dropped
}

if {[dict size $changed_nets]} {
  set filtered $::env(RESULTS_DIR)/$::env(ECO_INPUT)_unchanged.spef
  set dropped [filter_spef $parasitics_file $filtered $changed_nets]
  puts "ECO parasitics: [dict size $changed_nets] nets changed since the extraction, $dropped of them dropped from it"
  set parasitics_file $filtered
}

# Parasitics and constraints in sign-off's order: the port budgets count
# from the mean clock arrival, which the SDC measures on the extracted
# wires, and the loads that it sets reach the nets only when the SPEF is
# read again. The changed nets then get the placement estimate, net by
# net. A whole estimate is lost when the extraction is read after it, and
# the estimator keeps no net's extraction for it when it runs after; it is
# run first only to set up the estimator, which est::estimate_parasitic_net
# needs (without it the call crashed on run 09's data).
proc read_parasitics {} {
  if {[dict size $::changed_nets]} {
    est::set_parasitics_src placement
    estimate_parasitics -placement
  }
  foreach corner $::eco_corners {
    read_spef -corner $corner $::parasitics_file
  }
  set estimated 0
  dict for {name flag} $::changed_nets {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      est::estimate_parasitic_net $net
      incr estimated
    }
  }
  if {[dict size $::changed_nets]} {
    puts "ECO parasitics: $estimated changed nets read on the placement estimate"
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
