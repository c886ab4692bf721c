# ============================================================================
# eco_trim.tcl : threshold-voltage swaps on the routed top
# ============================================================================

source [file join [file dirname [info script]] eco_read.tcl]
source [file join [file dirname [info script]] eco_hold.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

report_eco_slack before
report_check_types -max_slew -max_capacitance -violators

# The R, L and SL flavours of a cell share its footprint and pin shapes, so
# a swap keeps every wire and the extraction stays the layout's. The last
# misses of the repair stage are mended so, without the stage's route of
# the whole top, which on run 10 took up to 42.3 ps of hold from a path
# that the stage had left with margin. Registers, clock cells and slice
# pins are left alone, but for the endpoint's register in the setup pass.
set vt_order {R L SL}
set setup_corner slow
set hold_corner  fast
set setup_margin $::env(ECO_TRIM_SETUP_MARGIN)
set hold_margin  $::env(ECO_TRIM_HOLD_MARGIN)
set slice_margin $::env(ECO_SLICE_HOLD_MARGIN)
set slew_limit   $::env(ECO_TRIM_SLEW_LIMIT)
set swaps {}

# The same cell one flavour faster (step 1) or slower (step -1)
proc vt_neighbour {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> base vt]} {
    return NULL
  }
  set index [expr {[lsearch $::vt_order $vt] + $step}]
  if {$index < 0 || $index >= [llength $::vt_order]} {
    return NULL
  }
  set name $base[lindex $::vt_order $index]
  if {[get_lib_cells -quiet */$name] eq ""} {
    return NULL
  }
  $::db findMaster $name
}

proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# The L1 return runs are do-not-touch for the repairs' buffering. A swap
# keeps their structure, so the mark is lifted around it.
proc swap_master {inst master} {
  set mark [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
  $inst setDoNotTouch $mark
}

# Worst slack at one corner of the paths through an instance's output
proc output_slack {inst side corner} {
  set worst inf
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      foreach path [find_timing_paths -through $pin -corner $corner -path_delay $side] {
        set worst [expr {min($worst, [$path slack] * 1e12)}]
      }
    }
  }
  return $worst
}

# The hold margin of the paths through an instance: the slice margin of
# DR-7 when the worst of them passes a slice pin
proc hold_wanted {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set path [lindex [find_timing_paths -through $pin -corner $::hold_corner -path_delay min] 0]
      if {$path ne "" && [through_slice $path]} {
        return $::slice_margin
      }
    }
  }
  return $::hold_margin
}

# A register whose only clock pin is its clock input. On run 13 the last
# setup miss (return_valid[0], -4.2 ps at SS) ran through SL cells alone
# into an R register with 50.2 ps of setup time behind an 85.9 ps edge;
# its L flavour gains about 14 ps and changes the clock pin's load by a
# few aF.
proc register_swappable {inst} {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ![$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

# Cells of the worst path to a pin at one corner, endpoint first. For
# setup, the endpoint's register is a cell of the path too.
proc path_cells {pin side corner} {
  set path [lindex [find_timing_paths -to $pin -corner $corner -path_delay $side] 0]
  if {$path eq ""} {
    return {}
  }
  set cells {}
  set endpoint [[sta::sta_to_db_pin $pin] getInst]
  if {$side eq "max" && [register_swappable $endpoint]} {
    lappend cells $endpoint
  }
  foreach path_pin [lrange [data_pins $path] 1 end] {
    if {[$path_pin is_top_level_port] || [$path_pin is_load]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $path_pin]
    if {$iterm ne "NULL" && [swappable [$iterm getInst]]} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

# One swap of each cell on the worst path is tried, and the one that gains
# the most at the endpoint while the other side keeps its margin stays.
# Returns 0 when no swap gained.
proc best_swap {pin side corner step} {
  set other [expr {$side eq "max" ? "min" : "max"}]
  set other_corner [expr {$corner eq $::setup_corner ? $::hold_corner : $::setup_corner}]
  set now [pin_slack $pin $side $corner]
  set best ""
  set best_gain 0.0
  foreach inst [path_cells $pin $side $corner] {
    set master [$inst getMaster]
    set swapped [vt_neighbour $master $step]
    if {$swapped eq "NULL"} {
      continue
    }
    if {$side eq "max"} {
      set wanted [hold_wanted $inst]
    } else {
      set wanted $::setup_margin
    }
    swap_master $inst $swapped
    set gain [expr {[pin_slack $pin $side $corner] - $now}]
    set kept [expr {[output_slack $inst $other $other_corner] >= $wanted}]
    if {[$master isSequential]} {
      set kept [expr {$kept && [pin_slack $pin min $::hold_corner] >= $::hold_margin}]
    }
    if {$gain > $best_gain && $kept} {
      set best [list $inst $master $swapped]
      set best_gain $gain
    }
    swap_master $inst $master
  }
  if {$best eq ""} {
    return 0
  }
  lassign $best inst master swapped
  swap_master $inst $swapped
  lappend ::swaps [list [$inst getName] [$master getName] [$swapped getName]]
  return 1
}

proc endpoints {side corner margin} {
  set found {}
  foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    lappend found [get_full_name [$path pin]]
  }
  return $found
}

# Setup at SS, then hold at FF. A faster cell loads its driver a little
# more, which can take setup from a side path, so setup is read again at
# the end.
proc trim_pass {side corner margin step label} {
  set before [llength $::swaps]
  set left {}
  foreach name [endpoints $side $corner $margin] {
    set pin [get_pins $name]
    for {set round 0} {$round < 8 && [pin_slack $pin $side $corner] < $margin} {incr round} {
      if {![best_swap $pin $side $corner $step]} {
        break
      }
    }
    if {[pin_slack $pin $side $corner] < $margin} {
      lappend left [format "%s %s %.1f ps" $name $label [pin_slack $pin $side $corner]]
    }
  }
  puts "ECO trim $label: [expr {[llength $::swaps] - $before}] swaps, [llength $left] endpoints left under $margin ps"
  foreach line $left {
    puts "  $line"
  }
}

set start [clock seconds]
trim_pass max $setup_corner $setup_margin 1 setup
trim_pass min $hold_corner $hold_margin -1 hold

# ============================================================================
# Slew at SS
# ============================================================================

# The driver of a pin over the limit is made faster while the paths through
# it keep their hold margin. Where the wire's own delay sets the edge and
# the pin stays over the limit, the driver goes back. The edges are read
# on the sign-off's extraction, so the limit is the sign-off's less a
# little for the input pins of cells that the last setup pass makes
# faster.
set before [llength $swaps]
set left {}
set over {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "input" && [get_property $pin slew_max] > $slew_limit} {
    lappend over $pin
  }
}
foreach pin $over {
  set name [get_full_name $pin]
  set driver [pin_driver [sta::sta_to_db_pin $pin]]
  if {$driver eq "NULL" || ![swappable $driver]} {
    lappend left [format "%s %.1f ps" $name [get_property $pin slew_max]]
    continue
  }
  set original [$driver getMaster]
  while {[get_property $pin slew_max] > $slew_limit} {
    set master [$driver getMaster]
    set swapped [vt_neighbour $master 1]
    if {$swapped eq "NULL"} {
      break
    }
    swap_master $driver $swapped
    if {[output_slack $driver min $hold_corner] < [hold_wanted $driver]} {
      swap_master $driver $master
      break
    }
  }
  if {[get_property $pin slew_max] > $slew_limit} {
    swap_master $driver $original
    lappend left [format "%s %.1f ps" $name [get_property $pin slew_max]]
  } elseif {[$driver getMaster] ne $original} {
    lappend swaps [list [$driver getName] [$original getName] [[$driver getMaster] getName]]
  }
}
puts "ECO trim slew: [expr {[llength $swaps] - $before}] swaps, [llength $left] of [llength $over] pins left over $slew_limit ps"
foreach line $left {
  puts "  $line"
}

trim_pass max $setup_corner $setup_margin 1 setup
puts "ECO trim: [expr {[clock seconds] - $start}] s"

report_eco_slack after
report_check_types -max_slew -max_capacitance -violators

set stream [open $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_swaps.txt w]
foreach swap $swaps {
  puts $stream [join $swap " "]
}
close $stream
puts "ECO trim swaps: [llength $swaps]"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
