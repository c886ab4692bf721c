# ============================================================================
# eco_grid.tcl : a third M6 band pair along the spine's centre
# ============================================================================

# The spine has an M6 band pair 2 um inside each of its edges (pdn.tcl),
# and between them its rows reach M7 only along the 0.12 um M5 straps, up
# to 28 um. Run 09's sign-off read the worst static drop there, 1.91%
# (VDD) and 1.95% (VSS) against 1.9%, at (224.9, 243.8) um, with the
# channel mouths' clock and return buffers on the spine's centre line
# (runs/tfu_top-09-signoff.rst). This copies the lower band, with the grid's
# own M5-M6 and M6-M7 vias at the crossings that it carries, to the
# spine's centre, which halves the longest M5 run. The repair stage adds it
# before its global route, and its route then draws every net around it.

source [file join [file dirname [info script]] geometry.tcl]

proc box_centre_y {box} {
  expr {([$box yMin] + [$box yMax]) / 2}
}

proc via_of {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return $via
}

proc add_spine_centre_band {} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set m6    [$tech findLayer M6]
  lassign [spine_span] spine_low spine_high
  set low  [ord::microns_to_dbu $spine_low]
  set high [ord::microns_to_dbu $spine_high]

  # The lower band: the M6 stripes of both nets whose centre lies in the
  # spine's lower half
  set band_low  ""
  set band_high ""
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        set y [box_centre_y $box]
        if {$y > $low && $y < ($low + $high) / 2} {
          set band_low  [expr {$band_low eq "" ? [$box yMin] : min($band_low, [$box yMin])}]
          set band_high [expr {$band_high eq "" ? [$box yMax] : max($band_high, [$box yMax])}]
        }
      }
    }
  }
  if {$band_low eq ""} {
    utl::error FLW 990 "no M6 band in the spine's lower half"
  }

  # Shift to the spine's centre, on the M6 track pitch
  set pitch  [$m6 getPitch]
  set target [expr {($low + $high) / 2 - ($band_high - $band_low) / 2}]
  set shift  [expr {round(double($target - $band_low) / $pitch) * $pitch}]
  set new_low  [expr {$band_low + $shift}]
  set new_high [expr {$band_high + $shift}]

  # Nothing of either net may stand on M6 where the new band goes.
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"
            && [$box yMax] > $new_low - $pitch && [$box yMin] < $new_high + $pitch} {
          utl::error FLW 991 "$net_name already has M6 at the spine's centre"
        }
      }
    }
  }

  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set copies {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set y [box_centre_y $box]
        if {$y < $band_low || $y > $band_high} {
          continue
        }
        if {[$box isVia]} {
          set via [via_of $box]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          if {$layers in {{M5 M6} {M6 M7}}} {
            lassign [$box getViaXY] x via_y
            lappend copies [list via $via $x [expr {$via_y + $shift}] $layers]
          }
        } elseif {[[$box getTechLayer] getName] eq "M6"} {
          lappend copies [list wire $m6 [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
        }
      }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set count {}
    foreach copy $copies {
      if {[lindex $copy 0] eq "via"} {
        lassign $copy kind via x y layers
        odb::dbSBox_create $swire $via $x $y STRIPE
        dict incr count [join $layers -]
      } else {
        lassign $copy kind layer x1 y1 x2 y2
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
        dict incr count M6
      }
    }
    if {![dict exists $count M6] || ![dict exists $count M5-M6] || ![dict exists $count M6-M7]} {
      utl::error FLW 992 "$net_name: the spine's lower band gave no stripe or no vias to copy ($count)"
    }
    utl::info FLW 993 [format "%s: M6 band at %.3f to %.3f um along the spine's centre, %s" $net_name \
      [ord::dbu_to_microns $new_low] [ord::dbu_to_microns $new_high] $count]
  }
}
