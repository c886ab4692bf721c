# ============================================================================
# clock_regions.tcl : port register regions, taps and corrections
# ============================================================================

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Mean late (SS) and early (FF) arrival over a list of pins, in ps
proc mean_arrival {pins} {
  set late  0.0
  set early 0.0
  foreach pin $pins {
    set late  [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  return [list [expr {$late / [llength $pins]}] [expr {$early / [llength $pins]}]]
}

# Clock pins of the core clock's flops
proc core_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Register clock pins below a net, through the tree's buffers and gates
proc leaf_pins {net pin_of} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $pin_of [$inst getName]]} {
        lappend pins [dict get $pin_of [$inst getName]]
      } elseif {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* [[$inst getMaster] getName]] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $pins
}

# Region roots in index order
proc region_roots {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_region_\d+(_late)?$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

# Sets ::register_pins, ::region_pins (root to its register clock pins) and
# ::main_pins (the registers outside every region)
proc find_region_pins {} {
  set ::register_pins [core_register_pins]
  set pin_of [dict create]
  foreach pin $::register_pins {
    dict set pin_of [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $pin
  }
  set ::region_pins [dict create]
  set in_region [dict create]
  foreach root [region_roots] {
    set pins [leaf_pins [[$root findITerm Y] getNet] $pin_of]
    dict set ::region_pins $root $pins
    foreach pin $pins {
      dict set in_region [get_full_name $pin] 1
    }
  }
  set ::main_pins {}
  foreach pin $::register_pins {
    if {![dict exists $in_region [get_full_name $pin]]} {
      lappend ::main_pins $pin
    }
  }
}

# A late region is aimed this far after the mean, at SS and FF (the
# ratio of the tree's mean insertion at the two corners).
set ::late_offset {60.0 34.0}

proc target_offset {root} {
  if {[string match *_late [$root getName]]} {
    return $::late_offset
  }
  return {0.0 0.0}
}

# Offset of a region's mean arrival from its target, the mean of every core
# register or that plus the late offset, at SS and FF
proc region_error {root mean} {
  lassign $mean mean_late mean_early
  lassign [target_offset $root] offset_late offset_early
  lassign [mean_arrival [dict get $::region_pins $root]] late early
  return [list [expr {$late - $mean_late - $offset_late}] [expr {$early - $mean_early - $offset_early}]]
}

# One line a region, off its target, and the worst offset
proc report_regions {label} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set mean [mean_arrival $::register_pins]
  puts [format "Regions (%s): mean of %d core registers %.1f / %.1f ps (SS / FF)" $label \
    [llength $::register_pins] {*}$mean]
  set worst 0.0
  foreach root [dict keys $::region_pins] {
    set pins [dict get $::region_pins $root]
    lassign [region_error $root $mean] late early
    set low  1e9
    set high -1e9
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      set low  [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    lassign [$root getLocation] x y
    puts [format "  %-18s %4d at (%5.1f, %5.1f) um  %+6.1f / %+6.1f ps  spread %5.1f ps  %2d delay buffers" \
      [$root getName] [llength $pins] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      $late $early [expr {$high - $low}] [delay_count $root]]
    set worst [expr {max($worst, abs($late), abs($early))}]
  }
  puts [format "Regions (%s): worst offset %.1f ps" $label $worst]
  return $worst
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

# insert_buffer stops in the naming of the kept result lanes' hierarchy, so
# clock buffers are built in the database. The new buffer drives the given
# loads from their present net.
proc add_buffer {master_name name x y loads} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set input  [[lindex $loads 0] getNet]
  set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  return $inst
}

set ::delay_buffer     BUFx4_ASAP7_75t_L
set ::delay_step       25.0
set ::delay_count      0
set ::tap_limit        4
set ::tap_reach        40.0
set ::tap_range        160.0
set ::tap_driver       BUFx12f_ASAP7_75t_L
set ::tap_driver_delay 20.0
set ::branch_pitch     60.0
set ::tap_use          [dict create]
set ::predicted        [dict create]

proc is_delay {root inst} {
  return [string match [$root getName]_delay_* [$inst getName]]
}

# A name not yet in the database, for repeated rounds in later stages
proc delay_name {root} {
  set block [ord::get_db_block]
  while {[$block findInst [$root getName]_delay_$::delay_count] ne "NULL"} {
    incr ::delay_count
  }
  return [$root getName]_delay_$::delay_count
}

proc add_delay {root} {
  lassign [$root getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  add_buffer $::delay_buffer [delay_name $root] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [list [$root findITerm A]]
}

proc remove_delay {root} {
  set input [$root findITerm A]
  set net [$input getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [[$net getFirstOutput] getInst]
  if {![is_delay $root $driver]} {
    return 0
  }
  set upstream [[$driver findITerm A] getNet]
  $input disconnect
  $input connect $upstream
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  return 1
}

proc delay_count {root} {
  set count 0
  set net [[$root findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_delay $root [$driver getInst]]} {
      break
    }
    incr count
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $count
}

# An unbuffered branch of d um adds about 0.05 d + 0.0019 d^2 ps at SS
# (M4 and M5, LVT driver).
proc wire_delay {distance} {
  return [expr {0.05 * $distance + 0.0019 * $distance * $distance}]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Nets of the main tree, from the clock port through its buffers, with the
# arrival at their driver and the places they reach
proc main_taps {clock_net} {
  set taps {}
  set nets [list $clock_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver [$net getFirstOutput]
    set arrival [expr {$driver eq "NULL" ? 0.0 : [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]}]
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [[$iterm getInst] getLocation]
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] \
        && ![string match clkbuf_slice_* [$inst getName]] && ![string match clkbuf_region_* [$inst getName]] \
        && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    lappend taps [list $net $arrival $points]
  }
  return $taps
}

# Takes a root off its tap, with its delay buffers, tap driver and branch
proc detach {root} {
  while {[remove_delay $root]} {}
  set input [$root findITerm A]
  set net [$input getNet]
  if {$net eq "NULL"} {
    return
  }
  $input disconnect
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match "[$root getName]_tap*" [$inst getName]] && ![string match "[$root getName]_branch_*" [$inst getName]]} {
      break
    }
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
  dict incr ::tap_use [$net getName] -1
}

# The tap for a root that wants the clock at a given arrival: the nearest
# main tree net within tap_range um that reaches it in time, a picosecond of
# lead costing as much as a micrometre of wire. A second choice for the
# same root adds the error of the first estimate. A root with no tap in
# range gets a branch of its own from the clock port.
proc attach {root wanted {bias 0.0}} {
  detach $root
  set input [$root findITerm A]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$root getLocation] root_x root_y
  set best {}
  set best_cost 1e9
  foreach tap $::taps {
    lassign $tap net arrival points
    if {[dict exists $::tap_use [$net getName]] && [dict get $::tap_use [$net getName]] >= $::tap_limit} {
      continue
    }
    set distance 1e9
    foreach point $points {
      lassign $point x y
      set length [expr {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu)}]
      if {$length < $distance} {
        set distance $length
        set nearest $point
      }
    }
    set reach [expr {$arrival + [wire_delay $distance]}]
    if {$distance > $::tap_reach} {
      set reach [expr {$arrival + $::tap_driver_delay + [wire_delay $distance] / 3.0}]
    }
    set reach [expr {$reach + $bias}]
    if {$reach > $wanted + 5.0 || $distance > $::tap_range} {
      continue
    }
    set cost [expr {$wanted - $reach + $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $reach $distance $nearest]
    }
  }
  if {![llength $best]} {
    own_branch $root $wanted $bias
    return
  }
  lassign $best net reach distance nearest
  dict set ::predicted $root [expr {$reach - $bias}]
  dict incr ::tap_use [$net getName]
  $input connect $net

  # A far root gets a strong driver beside the tap, so that its long branch
  # neither loads the tap net nor slows its other roots.
  if {$distance > $::tap_reach} {
    lassign $nearest x y
    add_buffer $::tap_driver [$root getName]_tap [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [list $input]
  }
  set count [expr {max(0, round(($wanted - $reach) / $::delay_step))}]
  for {set step 0} {$step < $count} {incr step} {
    add_delay $root
  }
  puts [format "  %-18s on %-28s %5.1f um away, reached at %6.1f ps for %6.1f ps, %d delay buffers" \
    [$root getName] [$net getName] $distance $reach $wanted $count]
}

# A branch from the clock port: repeaters every branch_pitch um, first
# along the port's edge strip to the root's x, then up to the root. It
# stays in the edge strip and the channels, where the south-west region of
# the die has no tree net within 100 um, and being all buffers it scales
# from FF to SS as the tree does, which an unbuffered run of 300 um did not.
proc own_branch {root wanted bias} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set clock_net [[$block findBTerm clk] getNet]
  set port_box [[$block findBTerm clk] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
  set port_y [expr {[$port_box yMax] / double($dbu) + 4.0}]
  lassign [$root getLocation] x y
  set root_x [expr {$x / double($dbu)}]
  set root_y [expr {$y / double($dbu)}]

  set points [list [list $port_x $port_y]]
  set run_x [expr {abs($root_x - $port_x)}]
  set run_y [expr {abs($root_y - $port_y)}]
  set length [expr {$run_x + $run_y}]
  set count [expr {max(1, int(ceil($length / $::branch_pitch)))}]
  for {set index 1} {$index < $count} {incr index} {
    set along [expr {$length * $index / $count}]
    if {$along <= $run_x} {
      lappend points [list [expr {$port_x + ($root_x > $port_x ? $along : -$along)}] $port_y]
    } else {
      lappend points [list $root_x [expr {$port_y + ($root_y > $port_y ? 1 : -1) * ($along - $run_x)}]]
    }
  }

  set input [$root findITerm A]
  $input connect $clock_net
  set load $input
  for {set index [expr {[llength $points] - 1}]} {$index >= 0} {incr index -1} {
    lassign [lindex $points $index] px py
    set inst [add_buffer $::tap_driver [$root getName]_branch_$index $px $py [list $load]]
    set load [$inst findITerm A]
  }
  set segment [expr {$length / $count}]
  set reach [expr {[llength $points] * ($::tap_driver_delay + [wire_delay $segment]) + $bias}]
  dict set ::predicted $root [expr {$reach - $bias}]
  set delays [expr {max(0, round(($wanted - $reach) / $::delay_step))}]
  for {set step 0} {$step < $delays} {incr step} {
    add_delay $root
  }
  puts [format "  %-18s on its own branch of %d buffers over %5.1f um, reached at %6.1f ps for %6.1f ps, %d delay buffers" \
    [$root getName] [llength $points] $length $reach $wanted $delays]
}

# ----------------------------------------------------------------------------
# Corrections
# ----------------------------------------------------------------------------

# A region more than 12 ps off the mean of every core register, in the mean
# of SS and FF, gets delay buffers added or taken away, or, when it is late
# with none left, a tap that arrives earlier. The begin script runs before
# the changes of a round and the update script after them, and updates the
# parasitics.
proc correct_regions {rounds begin update} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set round 0} {$round < $rounds} {incr round} {
    set mean [mean_arrival $::register_pins]
    uplevel #0 $begin
    set changed 0
    foreach root [dict keys $::region_pins] {
      lassign [region_error $root $mean] error_slow error_fast
      set error [expr {($error_slow + $error_fast) / 2.0}]
      if {abs($error) <= 12.0} {
        continue
      }
      incr changed
      set count [expr {round(abs($error) / $::delay_step)}]
      if {$error < 0} {
        for {set step 0} {$step < $count} {incr step} {
          add_delay $root
        }
        continue
      }
      set removed 0
      while {$removed < $count && [remove_delay $root]} {
        incr removed
      }
      if {$removed == 0} {
        set arrival [get_property [get_pins [$root getName]/A] arrival_max_rise]
        set predicted $arrival
        if {[dict exists $::predicted $root]} {
          set predicted [dict get $::predicted $root]
        }
        attach $root [expr {$arrival - $error}] [expr {$arrival - $predicted}]
      }
    }
    uplevel #0 $update
    puts "Region round $round: $changed regions corrected"
    if {!$changed} {
      break
    }
  }
}
