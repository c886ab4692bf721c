# ============================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed or routed level
# ============================================================================

# Run as CHECK_LEVEL=slice|top CHECK_ODB=level.odb CHECK_CONFIG=config.mk
# openroad -exit -no_init scripts/check_floorplan.tcl
# CHECK_ODB is any database from placement on: the cells that the clock tree,
# the repairs and an ECO add are held to the keep-outs, taps and chains too.

# ============================================================================
# Targets
# ============================================================================

# The slice is 1:2 and sized at 53%, with its pins on the south (spine)
# edge, four SRAMs facing a central channel, four scan chains and signals
# up to M6.
set targets(slice) {
  utilization_pct      53
  utilization_growth   10
  aspect               2.0
  aspect_tolerance     0.02
  max_layer            M6
  pin_edges            {south *}
  macro_master         fakeram7_64x256
  macro_count          4
  min_channel          27.0
  short_row            14.0
  min_halo             2.0
  chains               4
}

# The top is near square, with two rows of four slices either side of the
# spine, channels of 10 um at most, pins by interface and signals up to M7
# (M8 and M9 carry power only). Chains 0 to 31 pass through the slices.
set targets(top) {
  aspect               1.0
  aspect_tolerance     0.1
  max_layer            M7
  pin_edges            {south {req_* res_* clk rst_n}
                        north {l1_* apb_* pclk presetn scan_* test_mode}
                        west  {lrb_in*}
                        east  {lrb_out*}}
  macro_master         tfu_slice
  macro_count          8
  max_channel          10.0
  min_halo             0.0
  chains               37
  slice_chains         4
  own_chains           {32 core 33 core 34 core 35 core 36 apb}
}

# ============================================================================
# Reporting
# ============================================================================

set failures 0

proc pass {name detail} {
  puts "PASS $name: $detail"
}

proc fail {name detail} {
  global failures
  incr failures
  puts "FAIL $name: $detail"
}

# a figure with no target, neither passed nor failed
proc figure {name detail} {
  puts "FIGURE $name: $detail"
}

proc finish {} {
  global failures
  if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
  }
  puts "check_floorplan: all passed"
  exit 0
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ============================================================================
# Inputs
# ============================================================================

foreach name {CHECK_LEVEL CHECK_ODB CHECK_CONFIG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail inputs "$name is not set"
    finish
  }
}
set level $::env(CHECK_LEVEL)
if {![info exists targets($level)]} {
  fail inputs "unknown level $level"
  finish
}
set target $targets($level)
foreach path [list $::env(CHECK_ODB) $::env(CHECK_CONFIG)] {
  if {![file readable $path]} {
    fail inputs "$path not found"
    finish
  }
}

# Only literal assignments of the flow settings are read, and the last one
# wins.
set channel [open $::env(CHECK_CONFIG)]
set settings [dict create]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel

proc setting {name} {
  global settings
  if {![dict exists $settings $name] || [string match {*$(*} [dict get $settings $name]]} {
    return ""
  }
  return [dict get $settings $name]
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail inputs "$::env(CHECK_ODB) holds no block"
  finish
}
set dbu  [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set die  [$block getDieArea]
set core [$block getCoreArea]

# ============================================================================
# Outline and utilization
# ============================================================================

# Filler and decap cells fill a routed level's rows and count as no logic.
proc physical_only {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]}]
}

set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_height / $core_width}]
set wanted [dict get $target aspect]
set tolerance [dict get $target aspect_tolerance]
set detail [format "core %.3f x %.3f um, height/width %.3f (target %.2f)" $core_width $core_height $aspect $wanted]
if {abs($aspect - $wanted) <= $tolerance} {
  pass outline $detail
} else {
  fail outline $detail
}

set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[physical_only $master]} {
    continue
  } elseif {[$master isCore] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

if {[dict exists $target utilization_pct]} {
  set wanted [dict get $target utilization_pct]
  set setting [setting SLICE_UTILIZATION]
  set high [expr {$wanted + [dict get $target utilization_growth]}]
  set detail [format "%.1f%% of the core in cells, taps and macros, fill left out (sized at %s%%, window %d to %d%%)" \
    $utilization $setting [expr {$wanted - 1}] $high]
  if {$setting ne $wanted} {
    fail utilization "flow sizes the core at '$setting'%, target $wanted%"
  } elseif {$utilization >= $wanted - 1 && $utilization <= $high} {
    pass utilization $detail
  } else {
    fail utilization $detail
  }
} else {
  figure utilization [format "%.1f%% of the core (no target at this level)" $utilization]
}

# ============================================================================
# Macros
# ============================================================================

set master_name [dict get $target macro_master]
set placed_macros {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $master_name} {
    lappend placed_macros $inst
  }
}
set count [llength $placed_macros]
if {$count != [dict get $target macro_count]} {
  fail macros "$count instances of $master_name, target [dict get $target macro_count]"
} else {
  pass macros "$count instances of $master_name"
}

# Every macro must be fixed, inside the core, on the manufacturing grid and
# clear of the others.
set grid [expr {max(1, [$tech getManufacturingGrid])}]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend illegal "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
if {[llength $illegal]} {
  fail macro_legality [join [lsort -unique $illegal] "; "]
} else {
  pass macro_legality "[llength $macros] macros fixed inside the core, on grid, apart"
}

# The side that a macro's signal pins face, after its orientation.
proc pin_side {inst} {
  set master [$inst getMaster]
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      set box [$mpin getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      incr count
    }
  }
  set west [expr {$sum / $count < [$master getWidth] / 2.0}]
  if {[$inst getOrient] in {MY R180}} {
    set west [expr {!$west}]
  }
  return [expr {$west ? "west" : "east"}]
}

if {$level eq "slice" && $count == [dict get $target macro_count]} {
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
  set problems {}
  set west_edge {}
  set east_edge {}
  foreach inst $placed_macros {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set side [pin_side $inst]
    if {[$box yMin] < $middle_y} {
      lappend problems "[$inst getName] reaches into the pin half"
    }
    if {($centre < $middle_x && $side ne "east") || ($centre > $middle_x && $side ne "west")} {
      lappend problems "[$inst getName] ([$inst getOrient]) faces $side, away from the channel"
    }
    if {$centre < $middle_x} {
      lappend west_edge [$box xMax]
    } else {
      lappend east_edge [$box xMin]
    }

    # A row beside a macro must be empty or long enough to take a tap. A
    # strip above it thinner than one row holds no row at all.
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set above [expr {[$core yMax] - [$box yMax]}]
    if {$above < $row_height} {
      set above 0
    }
    foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] $above] {
      if {$gap > 0 && [microns $gap] < [dict get $target short_row]} {
        lappend problems [format "%s leaves a %.2f um strip at the core edge" [$inst getName] [microns $gap]]
      }
    }
  }
  if {[llength $west_edge] && [llength $east_edge]} {
    set width [microns [expr {[tcl::mathfunc::min {*}$east_edge] - [tcl::mathfunc::max {*}$west_edge]}]]
    if {$width < [dict get $target min_channel]} {
      lappend problems [format "channel %.2f um, at least %.1f" $width [dict get $target min_channel]]
    }
  } else {
    set width 0
    lappend problems "the SRAMs are not in two columns"
  }
  if {[llength $problems]} {
    fail macro_orientation [join $problems "; "]
  } else {
    pass macro_orientation [format "pin edges face a %.2f um channel, SRAMs in the north half" $width]
  }
}

if {$level eq "top" && $count == [dict get $target macro_count]} {
  set problems {}
  set indexed {}
  foreach inst $placed_macros {
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
      lappend problems "no slice index in [$inst getName]"
      continue
    }
    dict set indexed $index $inst
  }
  set die_middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  for {set index 0} {$index < 8} {incr index} {
    if {![dict exists $indexed $index]} {
      lappend problems "slice $index missing"
      continue
    }
    set inst [dict get $indexed $index]
    set box [$inst getBBox]
    set north [expr {[$box yMin] > $die_middle}]
    set orient [expr {$index < 4 ? "R0" : "MX"}]
    if {$north != ($index < 4)} {
      lappend problems "slice $index in the wrong row"
    }
    if {[$inst getOrient] ne $orient} {
      lappend problems "slice $index is [$inst getOrient], not $orient"
    }
    if {$index % 4 && [dict exists $indexed [expr {$index - 1}]]} {
      set west [[dict get $indexed [expr {$index - 1}]] getBBox]
      set gap [microns [expr {[$box xMin] - [$west xMax]}]]
      if {$gap < 0 || $gap > [dict get $target max_channel]} {
        lappend problems [format "channel %.2f um west of slice %d" $gap $index]
      }
    }
    set edges {}
    if {$index % 4 == 0} {
      lappend edges [microns [expr {[$box xMin] - [$die xMin]}]]
    }
    if {$index % 4 == 3} {
      lappend edges [microns [expr {[$die xMax] - [$box xMax]}]]
    }
    if {$north} {
      lappend edges [microns [expr {[$die yMax] - [$box yMax]}]]
    } else {
      lappend edges [microns [expr {[$box yMin] - [$die yMin]}]]
    }
    foreach gap $edges {
      if {$gap < 0 || $gap > [dict get $target max_channel]} {
        lappend problems [format "slice %d is %.2f um from the die edge" $index $gap]
      }
    }
  }
  if {[llength $problems]} {
    fail macro_orientation [join $problems "; "]
  } else {
    pass macro_orientation "slices 0 to 3 north R0, 4 to 7 south MX, channels within [dict get $target max_channel] um"
  }
}

# ============================================================================
# Keep-outs
# ============================================================================

set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
if {$halo_x eq ""} { set halo_x [dict get $target min_halo] }
if {$halo_y eq ""} { set halo_y [dict get $target min_halo] }
if {min($halo_x, $halo_y) < [dict get $target min_halo]} {
  fail keepout "halo $halo_x x $halo_y um, at least [dict get $target min_halo]"
} else {
  set intruders {}
  set halo_x_dbu [expr {round($halo_x * $dbu)}]
  set halo_y_dbu [expr {round($halo_y * $dbu)}]
  foreach inst $macros {
    set box [$inst getBBox]
    set x_low  [expr {[$box xMin] - $halo_x_dbu}]
    set y_low  [expr {[$box yMin] - $halo_y_dbu}]
    set x_high [expr {[$box xMax] + $halo_x_dbu}]
    set y_high [expr {[$box yMax] + $halo_y_dbu}]
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
        continue
      }
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > $x_low && [$cell_box xMin] < $x_high
          && [$cell_box yMax] > $y_low && [$cell_box yMin] < $y_high} {
        lappend intruders "[$cell getName] by [$inst getName]"
      }
    }
  }
  if {[llength $intruders]} {
    fail keepout "[llength $intruders] cells in a macro keep-out, first [lindex $intruders 0]"
  } else {
    pass keepout "no cell within $halo_x x $halo_y um of a macro"
  }
}

# ============================================================================
# Pins
# ============================================================================

proc pin_edge {box} {
  global die
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

set wrong {}
set placed 0
set max_level [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {edge patterns} [dict get $target pin_edges] {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend wrong "$name unplaced"
    continue
  }
  foreach bpin $bpins {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend wrong "$name unplaced"
    }
    foreach box [$bpin getBoxes] {
      set edge [pin_edge $box]
      if {$expected eq ""} {
        lappend wrong "$name has no edge in the targets"
      } elseif {$edge ne $expected} {
        lappend wrong "$name on the $edge edge, not $expected"
      }
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        lappend wrong "$name on [[$box getTechLayer] getName]"
      }
    }
  }
  incr placed
}
if {[llength $wrong]} {
  fail pins "[llength $wrong] problems, first: [join [lrange [lsort -unique $wrong] 0 4] {; }]"
} else {
  pass pins "$placed signal pins on their edges"
}

# ============================================================================
# Routing layers
# ============================================================================

set problems {}
set max_name [dict get $target max_layer]
if {[setting MAX_ROUTING_LAYER] ne $max_name} {
  lappend problems "MAX_ROUTING_LAYER is '[setting MAX_ROUTING_LAYER]', target $max_name"
}
if {[$block getMaxRoutingLayer] != $max_level} {
  lappend problems "the database routes signals up to level [$block getMaxRoutingLayer], target $max_level"
}
# On a routed database every signal wire and via is read for its layer.
set routed 0
set highest 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  incr routed
  set net_highest 0
  $decoder begin [$net getWire]
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      set net_highest [expr {max($net_highest, [$layer getRoutingLevel])}]
    }
  }
  if {$net_highest > $max_level} {
    lappend problems "[$net getName] is routed on level $net_highest"
  }
  set highest [expr {max($highest, $net_highest)}]
}
if {$level eq "slice"} {
  # the slice's supply pins are its straps on the top layer
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend problems "no $name pin"
      continue
    }
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {[lsort -unique $layers] ne [list $max_name]} {
      lappend problems "$name pins on [lsort -unique $layers], not $max_name"
    }
  }
}
if {[llength $problems]} {
  fail routing_layers [join [lrange $problems 0 4] "; "]
} else {
  set wires [expr {$routed ? "$routed routed signal nets, highest [[$tech findRoutingLayer $highest] getName]" : "no signal net routed"}]
  pass routing_layers "signals and supply pins up to $max_name ($wires)"
}

# ============================================================================
# Well taps
# ============================================================================

# The platform places taps 25 um apart in every row (tapcell -distance 25).
# Every standard cell of this level must have a tap within that distance
# in its own row or in a row beside it, which shares its well. The cells
# inside a hardened block are its own check. This check stands in for the
# sign-off's LVS wells item at the top, which counts the blocks' wells too.
set tap_limit 25.0
set row_pitch 0
foreach row [$block getRows] {
  set row_pitch [[$row getSite] getHeight]
  break
}
set taps [dict create]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" && ![string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [$box yMin]
  if {[string match TAPCELL* [$master getName]]} {
    dict lappend taps $y $x
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    lappend cells [list [$inst getName] $x $y]
  }
}
set worst 0.0
set worst_cell ""
set far 0
foreach cell $cells {
  lassign $cell name x y
  set nearest Inf
  foreach row_y [list [expr {$y - $row_pitch}] $y [expr {$y + $row_pitch}]] {
    if {![dict exists $taps $row_y]} {
      continue
    }
    foreach tap_x [dict get $taps $row_y] {
      set nearest [expr {min($nearest, abs($tap_x - $x))}]
    }
  }
  set distance [expr {$nearest eq "Inf" ? Inf : $nearest / double($dbu)}]
  if {$distance > $worst} {
    set worst $distance
    set worst_cell $name
  }
  if {$distance > $tap_limit} {
    incr far
  }
}
if {![llength $cells] || ![dict size $taps]} {
  fail taps "[llength $cells] standard cells and [dict size $taps] rows with taps found"
} elseif {$far} {
  fail taps [format "%d of %d cells farther than %.0f um from a tap in their row or a row beside it, worst %s at %.1f um" \
    $far [llength $cells] $tap_limit $worst_cell $worst]
} else {
  pass taps [format "%d cells, each within %.0f um of a tap in its row or a row beside it (worst %.1f um, %s)" \
    [llength $cells] $tap_limit $worst $worst_cell]
}

# ============================================================================
# Scan chains
# ============================================================================

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

proc is_plain_flop {inst} {
  return [regexp {^DFF[HL]Q} [[$inst getMaster] getName]]
}

proc passes_through {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# The port that a clock pin's net comes from, through buffers and gates.
proc clock_root {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return undriven
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[passes_through $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return "[$driver getName]"
    }
  }
  return undriven
}

# Scan inputs and the chain's output port reached from a net, through
# buffers and inverters.
proc chain_successors {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $iterm]
      } elseif {[passes_through $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set problems {}
set scan_flops {}
set plain {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict set scan_flops $inst 0
  } elseif {[is_plain_flop $inst]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  lappend problems "[llength $plain] flops without scan, first [lindex $plain 0]"
}

set chain_count [dict get $target chains]
if {$level eq "slice" && [setting SLICE_SCAN_CHAINS] ne $chain_count} {
  lappend problems "SLICE_SCAN_CHAINS is '[setting SLICE_SCAN_CHAINS]', target $chain_count"
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port  [$block findBTerm "scan_in\[$chain\]"]
  set out_name "scan_out\[$chain\]"
  if {$in_port eq "NULL" || [$block findBTerm $out_name] eq "NULL"} {
    lappend problems "chain $chain has no scan_in or scan_out port"
    continue
  }

  # chains through a slice
  if {$level eq "top" && $chain < 8 * [dict get $target slice_chains]} {
    set slice [expr {$chain / [dict get $target slice_chains]}]
    set pin   [expr {$chain % [dict get $target slice_chains]}]
    set next [chain_successors [$in_port getNet]]
    if {[llength $next] != 1 || [lindex $next 0 0] ne "block"
        || [[[lindex $next 0 1] getMTerm] getName] ne "scan_in\[$pin\]"} {
      lappend problems "scan_in\[$chain\] does not reach scan_in\[$pin\] of slice $slice"
      continue
    }
    set block_inst [[lindex $next 0 1] getInst]
    if {![regexp "${slice}\\D*$" [$block_inst getName]]} {
      lappend problems "scan_in\[$chain\] reaches [$block_inst getName], not slice $slice"
    }
    set out [$block_inst findITerm "scan_out\[$pin\]"]
    set next [chain_successors [$out getNet]]
    if {[llength $next] != 1 || [lindex $next 0] ne [list port $out_name]} {
      lappend problems "scan_out\[$pin\] of slice $slice does not reach $out_name"
    }
    continue
  }

  set net [$in_port getNet]
  set length 0
  set domains {}
  set last NULL
  while 1 {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      lappend problems "chain $chain forks or breaks after [expr {$last eq "NULL" ? "scan_in" : [$last getName]}] ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      if {$item ne $out_name} {
        lappend problems "chain $chain ends at $item"
      }
      break
    }
    if {$kind ne "flop"} {
      lappend problems "chain $chain reaches a block pin"
      break
    }
    if {[dict get $scan_flops $item]} {
      lappend problems "chain $chain loops at [$item getName]"
      break
    }
    dict set scan_flops $item 1
    dict set domains [clock_root [[$item findITerm CLK] getNet]] 1
    set last $item
    set net [[$item findITerm QN] getNet]
    incr length
  }
  if {[dict size $domains] > 1} {
    lappend problems "chain $chain mixes clocks [dict keys $domains]"
  }
  if {$last ne "NULL" && [string match *first_stage* [$last getName]]} {
    lappend problems "chain $chain ends on the synchroniser stage [$last getName]"
  }
  if {$level eq "top" && [dict exists [dict get $target own_chains] $chain]} {
    dict set own_domains $chain [dict keys $domains]
  }
  lappend lengths $length
}

set loose 0
dict for {inst used} $scan_flops {
  if {!$used} {
    incr loose
  }
}
if {$loose} {
  lappend problems "$loose scan flops on no chain"
}
if {$level eq "slice" && [llength $lengths] == $chain_count
    && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend problems "chains unbalanced: $lengths"
}
if {$level eq "top" && [info exists own_domains]} {
  set by_group {}
  dict for {chain group} [dict get $target own_chains] {
    if {[dict exists $own_domains $chain]} {
      dict lappend by_group $group {*}[dict get $own_domains $chain]
    }
  }
  dict for {group roots} $by_group {
    if {[llength [lsort -unique $roots]] > 1} {
      lappend problems "the $group chains are clocked from [lsort -unique $roots]"
    }
  }
  if {[dict exists $by_group core] && [dict exists $by_group apb]
      && [lsort -unique [dict get $by_group core]] eq [lsort -unique [dict get $by_group apb]]} {
    lappend problems "core and APB chains share a clock"
  }
}

if {[llength $problems]} {
  fail scan_chains [join [lrange $problems 0 5] "; "]
} else {
  pass scan_chains "$chain_count chains, lengths $lengths, one clock each, every flop on a chain"
}

finish
