# ============================================================================
# pins.tcl : slice pins along the south edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] dx]) / $dbu}]

# ============================================================================
# Groups
# ============================================================================

# West to east in the order of the data flow: samples into the fold, the
# map configuration, fetch and return at the mouth of the SRAM channel,
# results out of the filter, then the test controls. Fractions of the edge.
set groups {
  0.00 0.24 {sample_*}
  0.24 0.40 {map_config* invalidate idle}
  0.40 0.62 {fetch_* return_*}
  0.62 0.80 {result_*}
  0.80 1.00 {bist_* rst_n scan_en test_mode}
}

foreach {from to patterns} $groups {
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[get_ports $pattern]
  }
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" \
    [expr {$from * $width}] [expr {$to * $width}]] -pin_names $ports
}

# The clock pin sits at the middle of the edge, under the top's spine tree.
set middle [expr {$width / 2}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" \
  [expr {$middle - 0.5}] [expr {$middle + 0.5}]] -pin_names [get_ports clk]

# Chain j runs through the j-th quarter of the flops from the west, so its
# ports share that quarter of the edge.
set chains $::env(SLICE_SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" \
    [expr {($chain + 0.25) * $width / $chains}] [expr {($chain + 0.75) * $width / $chains}]] \
    -pin_names [get_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]
}
