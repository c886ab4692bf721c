# ============================================================================
# lrb_place.tcl : load-return stages as columns in the spine
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set ::lrb_site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc is_register {inst} {
  return [regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The register that a net reaches through buffers and inverters alone
proc register_after {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
      return $inst
    }
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [register_after [$output getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

# The register that drives a net through buffers and inverters alone
proc register_before {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      return $inst
    }
    if {[is_repeater $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [register_before [$input getNet]]
        }
      }
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Free sites in the spine rows and the south edge strip
# ----------------------------------------------------------------------------

lassign [spine_span] spine_low spine_high
set low   [ord::microns_to_dbu $spine_low]
set high  [ord::microns_to_dbu $spine_high]
set south [ord::microns_to_dbu $::env(TOP_EDGE_UM)]

# The flow sources hooks inside a procedure, so the state that the procedures
# below share lives in global variables.
set ::lrb_rows   {}
set ::south_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $low && [$box yMax] <= $high} {
    lappend ::lrb_rows $row
  } elseif {[$box yMax] <= $south} {
    lappend ::south_rows $row
  }
}

array unset ::lrb_taken
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  lappend ::lrb_taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

proc is_free {row_y left right} {
  if {![info exists ::lrb_taken($row_y)]} {
    return 1
  }
  foreach span $::lrb_taken($row_y) {
    if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# Put a register in the spine row nearest to y, at the free site nearest to x
proc place_near {inst x y} {
  set site_width $::lrb_site_width
  set best ""
  foreach row $::lrb_rows {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  set box [$best getBBox]
  set row_y [$box yMin]
  set width [[$inst getMaster] getWidth]
  set start [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
  for {set step 0} {$step < 400} {incr step} {
    set left [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site_width}]
    if {$left < [$box xMin] || $left + $width > [$box xMax]} {
      continue
    }
    if {[is_free $row_y $left [expr {$left + $width}]]} {
      $inst setOrient [$best getOrient]
      $inst setLocation $left $row_y
      $inst setPlacementStatus LOCKED
      lappend ::lrb_taken($row_y) [list $left [expr {$left + $width}]]
      return
    }
  }
  utl::error FLW 906 "no free site for [$inst getName] near its column"
}

# ----------------------------------------------------------------------------
# Both stages, bit by bit in pin order
# ----------------------------------------------------------------------------

# Stage one stands 100 um from the west edge and stage two 100 um from the
# east edge, so both port wires leave the same margin in their 500 ps budgets
# and the long run between the stages gets a whole cycle. The registers stay
# locked through global placement only: detailed placement may shift them by
# a few sites once the resizer has sized them.

set edge [ord::microns_to_dbu $::env(TOP_LRB_EDGE_UM)]
set stage1_x $edge
set stage2_x [expr {[[$block getDieArea] xMax] - $edge}]
for {set bit 0} {$bit < 512} {incr bit} {
  set input  [$block findBTerm "lrb_in\[$bit\]"]
  set output [$block findBTerm "lrb_out\[$bit\]"]
  set stage1 [register_after [$input getNet]]
  set stage2 [register_before [$output getNet]]
  if {$stage1 eq "" || $stage2 eq ""} {
    utl::error FLW 907 "load-return bit $bit has no register pair"
  }
  place_near $stage1 $stage1_x [[$input getBBox] yMin]
  place_near $stage2 $stage2_x [[$output getBBox] yMin]
}
utl::info FLW 908 "1024 load-return registers placed in columns at x = [ord::dbu_to_microns $stage1_x] and [ord::dbu_to_microns $stage2_x] um"

# ----------------------------------------------------------------------------
# Block return registers
# ----------------------------------------------------------------------------

# The placer put the return registers by their input ports on the north
# edge (run 07), so each return bit ran 250 um down to the spine and 270 um
# along it to the far slices, and the block return into slices 4 and 0
# missed setup by 78 ps once routed. They stand in the spine instead,
# halfway between the outermost slices' return pins, where no slice is
# more than about 200 um away. The input side has the wire to the spine in
# its 470 ps budget, and on run 07 it spent 170 ps of it on hold buffers.
set pin_xs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [[$inst findITerm "return_data\[0\]"] getAvgXY] found x y
    lappend pin_xs $x
  }
}
set return_x [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2}]
set return_y [expr {($low + $high) / 2}]
set row_pitch [[lindex $::lrb_rows 0] getBBox]
set row_pitch [$row_pitch dy]
set column [ord::microns_to_dbu 2.0]

set placed 0
foreach inst [$block getInsts] {
  if {![regexp {^u_return\.return_(data|slot)\\?\[(\d+)\\?\]} [$inst getName] -> field bit]} {
    continue
  }
  if {$field eq "slot"} {
    set bit [expr {128 + $bit}]
  }
  set x [expr {$return_x + (($bit / 68) ? $column : -$column)}]
  set y [expr {$return_y + (($bit % 68) - 34) * $row_pitch}]
  place_near $inst $x $y
  incr placed
}
if {$placed < 128} {
  utl::error FLW 914 "only $placed block return registers found"
}
utl::info FLW 915 "$placed block return registers placed in the spine at x = [ord::dbu_to_microns $return_x] um"

source [file join [file dirname [info script]] result_port_place.tcl]
