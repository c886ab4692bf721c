# ============================================================================
# flat_timing.tcl : setup and hold across the slice boundary
# ============================================================================

# Run from the repository as sta -no_init -no_splash -exit scripts/flat_timing.tcl
# (FLAT_STAGE=final|place, default final once sign-off has written both
# final netlists).

set script [file normalize [info script]]
cd [file dirname [file dirname $script]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform $::env(FLOW_HOME)/platforms/asap7
set work     [setting FLAT_WORK build/scripts/flat]
set modes    [setting FLAT_MODES {func shift mbist}]
set corners  [setting FLAT_CORNERS {SS FF}]

# ============================================================================
# One mode at one corner
# ============================================================================

if {[info exists ::env(FLAT_MODE)]} {
  set mode   $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)

  foreach vt {R L SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]
      read_liberty [lindex [lsort $found] 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

  # The slice is linked from its netlist, so no slice Liberty is read.
  read_verilog $::env(FLAT_SLICE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design tfu_top

  read_spef $::env(FLAT_TOP_SPEF)
  set slices [get_cells * -filter "ref_name == tfu_slice"]
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
  }
  puts "FLAT slices [llength $slices]"

  if {$::env(FLAT_STAGE) eq "final"} {
    set ::clock_tree_built 1
  }
  if {$::env(FLAT_SDC) ne ""} {
    # Sign-off writes its constraints with times in ns and loads in fF.
    set_cmd_units -time ns
    read_sdc $::env(FLAT_SDC)
    set_cmd_units -time ps
  } else {
    source constraints/tfu_top_$mode.sdc
  }

  # The slice's SDC is not read here, so its SRAM derate is repeated. The
  # macro has a typical view only and carries twice the cell derate.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

  # Drivers of nets without loads carry no parasitics and time nothing.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  puts $annotation
  set unannotated {}
  set unloaded 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    # A driver pin on no net (a clock tree's dummy load) has no loads. The
    # net query gives such a pin an empty or NULL handle, and the load
    # search crashes the session on it, so that search is not made.
    # A net inside a slice holds none of the loads outside it, so the leaf
    # loads are read across the hierarchy.
    if {$net eq "" || $net eq "NULL"} {
      set loads {}
    } else {
      set loads [sta::net_load_pins $net]
    }
    if {[llength $loads]} {
      lappend unannotated $name
    } else {
      incr unloaded
    }
  }

  # The result line is left out unless the names read add up to the
  # report's own counts, so a name in another format is not lost.
  set counted 0
  set totals [regexp -all -inline -line {^Found (\d+) (?:partially )?unannotated drivers\.$} $annotation]
  foreach {- count} $totals {
    incr counted $count
  }
  if {[llength $totals] == 4 && $counted == [llength $unannotated] + $unloaded} {
    puts "FLAT UNANNOTATED [llength $unannotated] loaded, $unloaded without loads: [lrange $unannotated 0 4]"
  }
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

  # worst hold into and out of the slices, against the top's 30 ps margin
  set boundary_hold none
  foreach direction {input output} {
    set pins [get_pins -of_objects $slices -filter "direction == $direction"]
    foreach path [find_timing_paths -path_delay min -through $pins -group_path_count 1] {
      set slack [sta::time_sta_ui [$path slack]]
      if {$boundary_hold eq "none" || $slack < $boundary_hold} {
        set boundary_hold [format %.1f $slack]
      }
    }
  }

  puts [format "FLAT RESULT %s %s %.1f %.1f %.1f %.1f %s" $mode $corner \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] $boundary_hold]
  exit 0
}

# ============================================================================
# Inputs
# ============================================================================

set passed 0
set failed 0

proc pass {detail} {
  incr ::passed
  puts "PASS $detail"
}

proc fail {detail} {
  incr ::failed
  puts "FAIL $detail"
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

set final_top   [setting FLAT_TOP_NETLIST   build/signoff/tfu_top/layout/final.v]
set final_slice [setting FLAT_SLICE_NETLIST build/signoff/tfu_slice/layout/final.v]
set default_stage [expr {[file exists $final_top] && [file exists $final_slice] ? "final" : "place"}]
set stage [setting FLAT_STAGE $default_stage]
file mkdir $work

foreach tool {sta openroad timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "tools: $tool not on PATH"
    finish
  }
}

if {$stage eq "final"} {
  set top_netlist   $final_top
  set slice_netlist $final_slice
  set top_spef      [setting FLAT_TOP_SPEF   build/signoff/tfu_top/parasitics/CORNER.spef]
  set slice_spef    [setting FLAT_SLICE_SPEF build/signoff/tfu_slice/parasitics/CORNER.spef]

  # The constraints that the top's sign-off applied in each mode and corner.
  # Their port budgets count from the mean arrival at the top's own
  # registers, as the integration notes give them. The mode SDC measures
  # that mean again on the netlist that it is read with, which here holds
  # the slices' registers too: on run 10 that put the ports' reference
  # 21.3 ps later at SS than at the top's sign-off.
  set top_sdc       [setting FLAT_TOP_SDC    build/signoff/tfu_top/timing/MODE/CORNER/effective.sdc]
  puts "stage final: extracted parasitics, the top sign-off's constraints"
} elseif {$stage eq "place"} {
  # Before routing, each level's placed database gives the netlist and the
  # parasitics that placement estimates. ASAP7 has one RC set, so one
  # estimate serves both corners.
  puts "stage place: placement estimate of the parasitics, not sign-off figures"
  foreach {level results} {
    tfu_top   build/flow_top/results/asap7/tfu_top/base
    tfu_slice build/flow_slice/results/asap7/tfu_slice/base
  } {
    set odb $results/3_place.odb
    if {![file exists $odb]} {
      fail "inputs: $odb not found"
      finish
    }
    set ::env(VIEW_ODB)     $odb
    set ::env(VIEW_NETLIST) $work/$level.v
    set ::env(VIEW_SPEF)    $work/$level.spef
    if {[catch {exec timeout 900 openroad -exit -no_init scripts/level_views.tcl >& $work/$level.views.log}]} {
      fail "inputs: no views from $odb, log in $work/$level.views.log"
      finish
    }
    puts "views $level: written from $odb"
  }
  set top_netlist   $work/tfu_top.v
  set slice_netlist $work/tfu_slice.v
  set top_spef      [setting FLAT_TOP_SPEF   $work/tfu_top.spef]
  set slice_spef    [setting FLAT_SLICE_SPEF $work/tfu_slice.spef]
  set top_sdc       ""
} else {
  fail "inputs: FLAT_STAGE is '$stage', not final or place"
  finish
}

set missing 0
foreach path [list $top_netlist $slice_netlist] {
  if {![file exists $path]} {
    fail "inputs: $path not found"
    incr missing
  }
}
foreach corner $corners {
  foreach path [list $top_spef $slice_spef] {
    set path [string map [list CORNER $corner] $path]
    if {![file exists $path]} {
      fail "inputs: $path not found"
      incr missing
    }
  }
}
foreach mode $modes {
  set paths [list constraints/tfu_top_$mode.sdc]
  foreach corner $corners {
    if {$top_sdc ne ""} {
      lappend paths [string map [list MODE $mode CORNER $corner] $top_sdc]
    }
  }
  foreach path $paths {
    if {![file exists $path]} {
      fail "inputs: $path not found"
      incr missing
    }
  }
}
if {$missing} {
  finish
}

# ============================================================================
# Sessions
# ============================================================================

set ::env(FLAT_STAGE)         $stage
set ::env(FLAT_TOP_NETLIST)   [file normalize $top_netlist]
set ::env(FLAT_SLICE_NETLIST) [file normalize $slice_netlist]
set limit [setting FLAT_TIMEOUT 1800]
set boundary_margin 30.0

foreach mode $modes {
  foreach corner $corners {
    set ::env(FLAT_MODE)       $mode
    set ::env(FLAT_CORNER)     $corner
    set ::env(FLAT_TOP_SPEF)   [file normalize [string map [list CORNER $corner] $top_spef]]
    set ::env(FLAT_SLICE_SPEF) [file normalize [string map [list CORNER $corner] $slice_spef]]
    set ::env(FLAT_SDC)        [expr {$top_sdc eq "" ? "" : [file normalize [string map [list MODE $mode CORNER $corner] $top_sdc]]}]
    set log $work/${mode}_$corner.log
    set status [catch {exec timeout $limit sta -no_init -no_splash -exit $script >& $log}]
    unset ::env(FLAT_MODE)

    set channel [open $log]
    set text [read $channel]
    close $channel
    set errors [regexp -all -line {^(Error|ERROR)} $text]
    if {$status || $errors || ![regexp -line {^FLAT RESULT (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $text \
          -> - - setup_wns setup_tns hold_wns hold_tns boundary_hold]} {
      fail "$mode $corner: session failed or left no result, log in $log"
      continue
    }

    # every net of both levels must carry parasitics
    if {![regexp -line {^FLAT UNANNOTATED (\d+) loaded, (\d+) without loads: (.*)$} $text -> unannotated unloaded names]} {
      fail "$mode $corner: no parasitic annotation report, or names in it not read, log in $log"
    } elseif {$unannotated > 0} {
      fail "$mode $corner: $unannotated loaded drivers without parasitics (first $names), log in $log"
    } elseif {$unloaded > 0} {
      puts "note: $mode $corner: $unloaded drivers have no load and no parasitics"
    }
    if {![regexp -line {^FLAT slices 8$} $text]} {
      fail "$mode $corner: the top does not hold eight linked slices, log in $log"
    }

    set detail [format "%-5s %-2s setup WNS %8.1f ps TNS %10.1f ps, hold WNS %7.1f ps TNS %9.1f ps, boundary hold %s ps" \
      $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $boundary_hold]
    if {$setup_wns < 0 || $hold_wns < 0} {
      fail $detail
    } else {
      pass $detail
    }

    # hold margin through the slice pins
    if {![string is double -strict $boundary_hold]} {
      fail "$mode $corner: no hold path through the slice pins, log in $log"
    } elseif {$boundary_hold < $boundary_margin} {
      fail [format "%-5s %-2s boundary hold %.1f ps, under the %.0f ps margin" $mode $corner $boundary_hold $boundary_margin]
    }
  }
}

finish
