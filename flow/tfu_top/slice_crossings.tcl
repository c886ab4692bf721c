# ============================================================================
# slice_crossings.tcl : buffers moved off runs across a slice
# ============================================================================

# Over a slice no horizontal layer is free (the slice blocks M2 to M6, and
# M7 runs vertically), so a net between two points beside the same slice
# row that spans a slice must detour through the spine or an edge strip.
# The global router left such nets in overflow instead, and the detailed
# router shorted them. A buffer at either end of such a net is moved out of
# the slice row into the spine or the edge strip next to it, and the caller
# legalises.

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The slice that a horizontal run between two points in its row must cross
proc crossed_slice {first second boxes} {
  lassign $first x1 y1
  lassign $second x2 y2
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    if {$y1 > $y_min && $y1 < $y_max && $y2 > $y_min && $y2 < $y_max
        && min($x1, $x2) < $x_min && max($x1, $x2) > $x_max} {
      return $box
    }
  }
  return {}
}

proc move_off_crossings {types} {
  set block  [ord::get_db_block]
  set margin [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
  set boxes  {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set moved 0
  set left  0
  for {set pass 0} {$pass < 3} {incr pass} {
    set found 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni $types} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        set box [crossed_slice [cell_centre $source] [cell_centre $sink] $boxes]
        if {![llength $box]} {
          continue
        }
        incr found
        set buffer {}
        foreach inst [list $source $sink] {
          if {[string match BUF* [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "FIRM"} {
            set buffer $inst
            break
          }
        }
        if {$buffer eq ""} {
          if {$pass == 2} {
            incr left
          }
          continue
        }
        lassign $box x_min y_min x_max y_max
        lassign [$buffer getLocation] x y
        set y [expr {$y - $y_min < $y_max - $y ? $y_min - $margin : $y_max + $margin}]
        $buffer setLocation $x $y
        incr moved
      }
    }
    if {!$found} {
      break
    }
  }
  puts "Buffers moved off slice crossings ([join $types {, }]): $moved, crossings left without a buffer: $left"
}
