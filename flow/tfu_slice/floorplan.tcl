# ============================================================================
# floorplan.tcl : slice outline from the synthesized cell area
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Areas
# ============================================================================

# Plain flops are counted at the area of their scan twin, because the swap
# after the floorplan would otherwise raise the starting utilization.
set cell_area  0.0
set macro_area 0.0
set flop_count 0
set sram       NULL

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFF([HL])QN(x[0-9]+)} [$master getName] {SDF\1\2} twin]} {
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      utl::error FLW 901 "no scan twin $twin for [$inst getName]"
    }
    incr flop_count
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set sram $master
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

if {$sram eq "NULL"} {
  utl::error FLW 902 "the slice holds no SRAM macro"
}

# ============================================================================
# Outline
# ============================================================================

set utilization [expr {$::env(SLICE_UTILIZATION) / 100.0}]
set aspect      $::env(SLICE_ASPECT)

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width     [expr {sqrt($core_area / $aspect)}]
set height    [expr {$width * $aspect}]

# The SRAMs fill the half away from the pins as two columns of two, with
# the channel between them.
set sram_width  [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set min_width   [expr {2 * $sram_width + $::env(SLICE_MIN_CHANNEL)}]
set min_height  [expr {4 * $sram_height}]

set scale [expr {max(1.0, $min_width / $width, $min_height / $height)}]
if {$scale > 1.0} {
  utl::warn FLW 903 [format "outline grown by %.3f to fit the SRAMs" $scale]
}
set width  [expr {$width * $scale}]
set height [expr {$height * $scale}]

# Width in whole sites, height in pairs of rows so that the rails repeat.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set width  [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set height [expr {ceil($height / (2 * $row_height) - 1e-6) * 2 * $row_height}]

set margin $::env(SLICE_CORE_MARGIN)
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]

# ============================================================================
# Report
# ============================================================================

puts "Slice outline"
puts [format "  %-34s %10d"         "flops counted as scan flops"   $flop_count]
puts [format "  %-34s %10.1f um2"   "standard cells"                $cell_area]
puts [format "  %-34s %10.1f um2"   "macros"                        $macro_area]
puts [format "  %-34s %10.1f %%"    "target utilization"            $::env(SLICE_UTILIZATION)]
puts [format "  %-34s %10.3f x %.3f um" "core"                      $width $height]
puts [format "  %-34s %10.1f %%"    "starting utilization" \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
puts [format "  %-34s %10.3f um"    "SRAM channel"                  [expr {$width - 2 * $sram_width}]]
puts "  DIE_AREA  $::env(DIE_AREA)"
puts "  CORE_AREA $::env(CORE_AREA)"
