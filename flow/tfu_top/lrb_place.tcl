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
set north [expr {[[$block getDieArea] yMax] - $south}]
set ::lrb_rows   {}
set ::south_rows {}
set ::north_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $low && [$box yMax] <= $high} {
    lappend ::lrb_rows $row
  } elseif {[$box yMax] <= $south} {
    lappend ::south_rows $row
  } elseif {[$box yMin] >= $north} {
    lappend ::north_rows $row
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

# Put a cell at the free site nearest to (x, y) in the given rows, looking
# first within a few sites of x in every row, nearest row first, then
# further out. Returns 0 when no site is free.
proc place_in_rows {inst x y rows} {
  set site_width $::lrb_site_width
  set width [[$inst getMaster] getWidth]
  set rows [lsort -command [list apply {{y a b} {
    expr {abs([[$a getBBox] yMin] - $y) < abs([[$b getBBox] yMin] - $y) ? -1 : 1}
  }} $y] $rows]
  foreach reach {40 200 2000} {
    foreach row $rows {
      set box [$row getBBox]
      set row_y [$box yMin]
      set start [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
      for {set step 0} {$step < $reach} {incr step} {
        set left [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site_width}]
        if {$left < [$box xMin] || $left + $width > [$box xMax]} {
          continue
        }
        if {[is_free $row_y $left [expr {$left + $width}]]} {
          $inst setOrient [$row getOrient]
          $inst setLocation $left $row_y
          $inst setPlacementStatus LOCKED
          lappend ::lrb_taken($row_y) [list $left [expr {$left + $width}]]
          return 1
        }
      }
    }
  }
  return 0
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

# ----------------------------------------------------------------------------
# L1 return inputs: two repeaters each, down the channel between slices 1 and 2
# ----------------------------------------------------------------------------

# On run 08 the repairs put the repeaters of each L1 return bit at points
# of its estimated tree, legalised into either channel beside slice 2, and
# the routed nets ran up to 277 um on M2 and M3 down one channel, along the
# spine and up the other (setup -169.9 ps at SS, 718 ps of slew). A first
# try of run 09 put one repeater under each pin in the north edge strip and
# one in the spine under it, for a run on M7 straight over slice 2; the
# global router took those runs down the channels instead (up to 297 um,
# -12.6 ps and 552 ps of slew on its estimate). Here every bit keeps to the
# channel between slices 1 and 2, beside the return registers: a repeater
# in the north edge strip under its pin drives along the strip and down the
# channel to a second repeater halfway down the channel, which drives on
# down to the spine and the register. Each run is then at most about 200
# um and has one shortest way. Cells and nets are marked do-not-touch, so
# that no later repair moves the repeaters or buffers the runs again, and
# the cells are locked. The supply pins are connected before the mark,
# since a global connection skips do-not-touch cells (ODB-0383).
set west_slice [$block findInst u_slice_1]
set east_slice [$block findInst u_slice_2]
if {$west_slice eq "NULL" || $east_slice eq "NULL"} {
  utl::error FLW 922 "slices u_slice_1 and u_slice_2 not found"
}
set channel_low  [[$west_slice getBBox] xMax]
set channel_high [[$east_slice getBBox] xMin]
set channel_x    [expr {($channel_low + $channel_high) / 2}]
set channel_y    [expr {([[$east_slice getBBox] yMin] + [[$east_slice getBBox] yMax]) / 2}]
set channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $channel_low && [$box xMax] <= $channel_high
      && [$box yMin] >= [[$east_slice getBBox] yMin] && [$box yMax] <= [[$east_slice getBBox] yMax]} {
    lappend channel_rows $row
  }
}
if {![llength $channel_rows]} {
  utl::error FLW 923 "no rows in the channel between slices 1 and 2"
}

set edge_master    [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set channel_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set chain {}
for {set bit 0} {$bit < 128} {incr bit} {
  set bterm [$block findBTerm "l1_ret_data\[$bit\]"]
  if {$bterm eq "NULL"} {
    utl::error FLW 924 "no port l1_ret_data\[$bit\]"
  }
  set register [register_after [$bterm getNet]]
  if {$register eq "" || ![regexp {^u_return\.return_data} [$register getName]]} {
    utl::error FLW 925 "l1_ret_data\[$bit\] reaches no block return register through buffers"
  }
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set data_pin [$register findITerm D]
  set data_net [$data_pin getNet]

  set edge_buffer    [odb::dbInst_create $block $edge_master "l1_ret_edge_buffer_$bit"]
  set channel_buffer [odb::dbInst_create $block $channel_master "l1_ret_channel_buffer_$bit"]
  set to_channel     [odb::dbNet_create $block "l1_ret_to_channel_$bit"]
  set from_channel   [odb::dbNet_create $block "l1_ret_from_channel_$bit"]
  [$edge_buffer findITerm A] connect $data_net
  [$edge_buffer findITerm Y] connect $to_channel
  [$channel_buffer findITerm A] connect $to_channel
  [$channel_buffer findITerm Y] connect $from_channel
  $data_pin disconnect
  $data_pin connect $from_channel

  if {![place_in_rows $edge_buffer $pin_x [[$block getDieArea] yMax] $::north_rows]
      || ![place_in_rows $channel_buffer $channel_x $channel_y $channel_rows]} {
    utl::error FLW 926 "no free site for the repeaters of l1_ret_data\[$bit\]"
  }
  lappend chain $edge_buffer $channel_buffer $to_channel $from_channel
}
global_connect
foreach object $chain {
  $object setDoNotTouch 1
}
utl::info FLW 927 "[expr {[llength $chain] / 4}] L1 return inputs given a repeater in the north edge strip and one in the channel between slices 1 and 2 at x = [ord::dbu_to_microns $channel_x] um"

source [file join [file dirname [info script]] result_port_place.tcl]
