# ============================================================================
# macro_place.tcl : SRAM columns beside the central channel
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ============================================================================
# SRAMs by tap
# ============================================================================

# Tap k reads SRAM k, whose wrapper instance carries the index.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {sram_([0-3])\.} [$inst getName] -> tap]} {
    utl::error FLW 911 "no tap index in SRAM [$inst getName]"
  }
  dict set srams $tap $inst
}
if {[dict size $srams] != 4} {
  utl::error FLW 912 "expected four SRAMs, found [dict size $srams]"
}

# ============================================================================
# Positions
# ============================================================================

# Pins face south, so the SRAMs fill the north half flush with the core's
# west, east and north edges, and no short row is left beside them. Their
# pins are on the master's west edge, with the address, enable and clock at
# its top and the read data at its bottom. Every SRAM is flipped in y, so
# that the tag stage reaches its address from the south and the read data
# leaves to the north. The west column is also mirrored in x (R180 in all)
# so that both columns face the channel.
set master [[dict get $srams 0] getMaster]
set width  [$master getWidth]
set height [$master getHeight]

# The macro's M4 pins lie on the track grid only for some heights of its
# flipped top edge. The upper pair is therefore lowered by up to one M4
# pitch onto the grid, which leaves a strip too thin for a row above it.
# Off the grid, the router found no access to 2,000 pins of that pair.
set m4     [[ord::get_db_tech] findLayer M4]
set tracks [$block findTrackGrid $m4]
lassign [$tracks getGridPatternY 0] track_origin track_count track_pitch

foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach box [[lindex [$mterm getMPins] 0] getGeometry] {
    if {[[$box getTechLayer] getName] eq "M4"} {
      set pin_offset [expr {$height - ([$box yMin] + [$box yMax]) / 2}]
    }
  }
  break
}

# The lower SRAM of each column stands a gap below the upper one. Abutted,
# the router's access to rd_out[0], 48 nm from the shared edge, breaks the
# M4 spacing to the upper macro's obstruction. The gap is one M4 pitch
# plus the M4 spacing, rounded up to whole pitches to stay on the grid.
set stack_gap [expr {int(ceil(double([$m4 getPitch] + [$m4 getSpacing]) / $track_pitch)) * $track_pitch}]

set west_x  [$core xMin]
set east_x  [expr {[$core xMax] - $width}]
set upper_y [expr {[$core yMax] - $height}]
set upper_y [expr {$upper_y - ($upper_y + $pin_offset - $track_origin) % $track_pitch}]
set lower_y [expr {$upper_y - $stack_gap - $height}]
set lower_y [expr {$lower_y - ($lower_y + $pin_offset - $track_origin) % $track_pitch}]

# Taps 0 and 1 meet in the filter's first horizontal blend, and so do taps 2
# and 3. Each pair faces itself across the channel, and the lower pair is
# nearer the tag stage and the filter.
set places [dict create \
  0 [list $west_x $lower_y R180] \
  1 [list $east_x $lower_y MX] \
  2 [list $west_x $upper_y R180] \
  3 [list $east_x $upper_y MX]]

dict for {tap inst} $srams {
  lassign [dict get $places $tap] x y orient
  place_macro -macro_name [$inst getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "SRAM tap %d  %-40s %8.3f %8.3f %s" $tap [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
}

puts [format "SRAM channel %.3f um" [expr {double($east_x - $west_x - $width) / $dbu}]]
puts [format "SRAM stack gap %.3f um, upper pair %.3f um below the core edge" \
  [expr {double($upper_y - $lower_y - $height) / $dbu}] [expr {double([$core yMax] - $upper_y - $height) / $dbu}]]

# ============================================================================
# Keep-outs
# ============================================================================

# The tap step cuts the rows inside the halo, but global placement only
# sees rows, not halos, so each halo also gets a hard placement blockage.
# ORFS sources this file in its own scope and reads halo_x and halo_y after
# it, so those names are left alone here.
set keepout_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set keepout_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
dict for {tap inst} $srams {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $keepout_x)}] \
    [expr {max([$core yMin], [$box yMin] - $keepout_y)}] \
    [expr {min([$core xMax], [$box xMax] + $keepout_x)}] \
    [expr {min([$core yMax], [$box yMax] + $keepout_y)}]
}
