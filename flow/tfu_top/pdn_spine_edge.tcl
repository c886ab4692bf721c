# ============================================================================
# pdn_spine_edge.tcl : denser M7 over each slice's spine edge
# ============================================================================

# The decoders and filters of facing slices meet at the spine, so each net
# gets one more M7 strap midway between its regular ones over the 40 um of
# every slice next to the spine. pdngen draws straps over a whole grid only,
# so these are added to the database here, with copies of the grid's own
# M6-M7 and M7-M8 vias at the crossings that already carry them.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set depth [ord::microns_to_dbu 40]
set shift [ord::microns_to_dbu 2.7]
set m7    [$tech findLayer M7]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tfu_slice"} {
    lappend slices $inst
  }
}

proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [list $via [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc inside {box x y} {
  return [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  set rails  {}
  set m6_via ""
  set m8_via ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        switch [[$box getTechLayer] getName] {
          M7 { lappend straps $box }
          M8 { lappend rails $box }
        }
        continue
      }
      lassign [via_layers $box] via bottom top
      if {$bottom eq "M6" && $top eq "M7"} {
        foreach slice $slices {
          if {[inside [$slice getBBox] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
            set m6_via $via
          }
        }
      } elseif {$bottom eq "M7" && $top eq "M8"} {
        set m8_via $via
      }
    }
  }
  if {$m6_via eq "" || $m8_via eq ""} {
    utl::error FLW 920 "$net_name has no M6-M7 via on a slice or no M7-M8 via to copy"
  }

  set swire [odb::dbSWire_create $net ROUTED]
  set added 0
  foreach slice $slices {
    set outline [$slice getBBox]
    if {[$slice getOrient] eq "R0"} {
      set low  [$outline yMin]
      set high [expr {[$outline yMin] + $depth}]
    } else {
      set low  [expr {[$outline yMax] - $depth}]
      set high [$outline yMax]
    }

    # Levels of the slice's M6 supply pins of this net. The grid's own M6-M7
    # vias inside the outline are no guide, since the pieces of the channels
    # reach into its edge.
    set levels {}
    foreach shape [[$slice findITerm $net_name] getGeometries] {
      lassign $shape layer pin
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {[$layer getName] eq "M6" && $y >= $low && $y <= $high && $y ni $levels} {
        lappend levels $y
      }
    }

    foreach strap $straps {
      set x [expr {([$strap xMin] + [$strap xMax]) / 2 + $shift}]
      set half [expr {[$strap getDX] / 2}]
      if {$x - $half < [$outline xMin] || $x + $half > [$outline xMax]} {
        continue
      }
      odb::dbSBox_create $swire $m7 [expr {$x - $half}] $low [expr {$x + $half}] $high STRIPE
      foreach y $levels {
        odb::dbSBox_create $swire $m6_via $x $y STRIPE
      }
      foreach rail $rails {
        if {[$rail yMin] >= $low && [$rail yMax] <= $high && [inside $rail $x [expr {([$rail yMin] + [$rail yMax]) / 2}]]} {
          odb::dbSBox_create $swire $m8_via $x [expr {([$rail yMin] + [$rail yMax]) / 2}] STRIPE
        }
      }
      incr added
    }
  }
  utl::info FLW 921 "$added $net_name M7 straps added over the slices' spine edges"
}
