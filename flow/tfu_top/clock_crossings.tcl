# ============================================================================
# clock_crossings.tcl : clock nets kept off runs across a slice
# ============================================================================

# The tree builder clusters sinks without regard to the slices, and a
# region may take a tap beyond one. The router's tree joins sinks to each
# other as well as to the driver, so any two pins of a clock net that stand
# beside the same slice row on either side of a slice make it run across the
# slice, where no horizontal layer is free. On run 06 three clock nets did
# so (533 overflowing global-route cells). A buffer of such a pair is moved
# into the spine or the edge strip next to it, and a net with only
# registers there is split. The caller legalises.
source [file join [file dirname [info script]] slice_crossings.tcl]

# A clock net whose sinks on both sides of a slice are all registers gets
# a buffer for the sinks beyond the slice, placed in the spine or the edge
# strip next to them, so that its own net reaches them without a run across
# the slice.
proc split_clock_net {net box driver_x} {
  set block  [ord::get_db_block]
  set margin [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
  lassign $box x_min y_min x_max y_max
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [cell_centre [$iterm getInst]] x y
    if {$y <= $y_min || $y >= $y_max} {
      continue
    }
    if {($driver_x < $x_min && $x > $x_max) || ($driver_x > $x_max && $x < $x_min)} {
      lappend far $iterm
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {![llength $far]} {
    return ""
  }
  set x [expr {$sum_x / [llength $far]}]
  set y [expr {$sum_y / [llength $far]}]
  set y [expr {$y - $y_min < $y_max - $y ? $y_min - $margin : $y_max + $margin}]
  set index 0
  while {[$block findInst clkbuf_crossing_$index] ne "NULL"} {
    incr index
  }
  set name   clkbuf_crossing_$index
  set inst   [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  return $output
}

# A buffer that was split off or moved out of a slice row drives its
# registers from the spine or the edge strip, 80 to 90 um away on run 06
# (152.6 ps of slew at TT on 52 clock pins, limit 60). When the centroid of
# its registers lies more than 40 um from it, a second buffer at that
# centroid drives them, and the first drives only the second. A net whose
# loads are all buffers is left alone, so a second call adds nothing.
proc buffer_far_loads {net boxes} {
  set block  [ord::get_db_block]
  set units  [$block getDbUnitsPerMicron]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set loads {}
  set sum_x 0
  set sum_y 0
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      incr registers
    }
    lassign [cell_centre $inst] x y
    lappend loads $iterm
    incr sum_x $x
    incr sum_y $y
  }
  if {!$registers} {
    return 0
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  lassign [cell_centre [$driver getInst]] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= 40 * $units} {
    return 0
  }
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      puts "Clock net [$net getName]: centroid of its loads inside a slice, no second buffer"
      return 0
    }
  }
  set index 0
  while {[$block findInst clkbuf_far_$index] ne "NULL"} {
    incr index
  }
  set name   clkbuf_far_$index
  set inst   [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  return 1
}

proc move_off_clock_crossings {} {
  set block  [ord::get_db_block]
  set margin [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
  set boxes  {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Any two pins of a net count, since the router's tree joins sinks to
  # each other as well as to the driver.
  set moved 0
  set split 0
  set left  0
  set far_nets {}
  for {set pass 0} {$pass < 3} {incr pass} {
    set found 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set insts [list [$driver getInst]]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend insts [$iterm getInst]
        }
      }
      if {[llength $insts] > 200} {
        continue
      }
      set crossing {}
      for {set first 0} {$first < [llength $insts] && ![llength $crossing]} {incr first} {
        for {set second [expr {$first + 1}]} {$second < [llength $insts]} {incr second} {
          set pair [list [lindex $insts $first] [lindex $insts $second]]
          set box [crossed_slice [cell_centre [lindex $pair 0]] [cell_centre [lindex $pair 1]] $boxes]
          if {[llength $box]} {
            set crossing [list $box $pair]
            break
          }
        }
      }
      if {![llength $crossing]} {
        continue
      }
      incr found
      lassign $crossing box pair
      set buffer {}
      foreach inst $pair {
        if {[string match BUF* [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "FIRM"} {
          set buffer $inst
          break
        }
      }
      if {$buffer eq ""} {
        set output [split_clock_net $net $box [lindex [cell_centre [$driver getInst]] 0]]
        if {$output ne ""} {
          incr split
          lappend far_nets $output
        } elseif {$pass == 2} {
          incr left
        }
        continue
      }
      lassign $box x_min y_min x_max y_max
      lassign [$buffer getLocation] x y
      set y [expr {$y - $y_min < $y_max - $y ? $y_min - $margin : $y_max + $margin}]
      $buffer setLocation $x $y
      incr moved
      lappend far_nets [[$buffer findITerm Y] getNet]
    }
    if {!$found} {
      break
    }
  }
  set second 0
  foreach net [lsort -unique $far_nets] {
    incr second [buffer_far_loads $net $boxes]
  }
  puts "Clock buffers moved off slice crossings: $moved, clock nets split: $split, crossings left: $left,\
    second buffers by far loads: $second"
}
