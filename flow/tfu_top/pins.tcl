# ============================================================================
# pins.tcl : port placement by edge
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# Spread pins evenly from one coordinate to another along an edge, on tracks
# of the given pitch and offset. The pins are fixed, as the placement stage
# no longer knows this hook and would place them again.
proc place_pin_row {pins edge layer from to pitch offset} {
  lassign [die_size] die_width die_height
  set count [llength $pins]
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2.0}]
  foreach pin $pins {
    set along [format %.3f [expr {round(($position - $offset) / $pitch) * $pitch + $offset}]]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bus {name from to} {
  set bits {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc column_span {column} {
  set slice_width [lindex [slice_size] 0]
  set x [lindex [slice_place $column] 0]
  return [list [expr {$x + 1.0}] [expr {$x + $slice_width - 1.0}]]
}

# ----------------------------------------------------------------------------
# South edge: shader core, lanes under their slice column
# ----------------------------------------------------------------------------

for {set column 0} {$column < 4} {incr column} {
  set pins {}
  foreach lane [list $column [expr {$column + 4}]] {
    lappend pins {*}[bus req_data [expr {40 * $lane}] [expr {40 * $lane + 39}]]
    lappend pins {*}[bus res_data [expr {48 * $lane}] [expr {48 * $lane + 47}]]
  }
  place_pin_row $pins south M5 {*}[column_span $column] 0.048 0.012
}

# Clock at the centre of the middle channel, with reset and handshakes
set centre [expr {[lindex [die_size] 0] / 2.0}]
place_pin_row {res_valid req_valid rst_n clk req_ready res_ready} south M5 \
  [expr {$centre - 3.0}] [expr {$centre + 3.0}] 0.048 0.012

# ----------------------------------------------------------------------------
# North edge: APB, texture L1 and test
# ----------------------------------------------------------------------------

proc slice_scan {column} {
  set pins {}
  foreach slice [list $column [expr {$column + 4}]] {
    lappend pins {*}[bus scan_in [expr {4 * $slice}] [expr {4 * $slice + 3}]]
    lappend pins {*}[bus scan_out [expr {4 * $slice}] [expr {4 * $slice + 3}]]
  }
  return $pins
}

set apb [concat pclk presetn apb_psel apb_penable apb_pwrite [bus apb_paddr 0 11] \
  [bus apb_pwdata 0 31] [bus apb_prdata 0 31] apb_pready apb_pslverr]
place_pin_row [concat $apb [slice_scan 0]] north M5 {*}[column_span 0] 0.048 0.012

set l1_request [concat l1_req_valid [bus l1_req_addr 0 31] [bus l1_req_tag 0 7] l1_credit]
place_pin_row [concat [slice_scan 1] $l1_request] north M5 {*}[column_span 1] 0.048 0.012

set l1_return [concat l1_ret_valid [bus l1_ret_tag 0 7] [bus l1_ret_data 0 127]]
place_pin_row [concat $l1_return [slice_scan 2]] north M5 {*}[column_span 2] 0.048 0.012

set top_scan [concat [bus scan_in 32 36] [bus scan_out 32 36]]
place_pin_row [concat $top_scan [slice_scan 3]] north M5 {*}[column_span 3] 0.048 0.012

place_pin_row {scan_en test_mode} north M5 [expr {$centre - 1.0}] [expr {$centre + 1.0}] 0.048 0.012

# ----------------------------------------------------------------------------
# West and east edges: load-return bus across the spine
# ----------------------------------------------------------------------------

# Bits alternate between M4 and M6, two to a position, bit 0 lowest, so each
# bit runs straight along the spine to its stage registers.
lassign [spine_span] spine_low spine_high
set low  [expr {$spine_low + 1.0}]
set high [expr {$spine_high - 1.0}]
foreach {edge name} {west lrb_in east lrb_out} {
  set even {}
  set odd  {}
  for {set bit 0} {$bit < 512} {incr bit 2} {
    lappend even "$name\[$bit\]"
    lappend odd  "$name\[[expr {$bit + 1}]\]"
  }
  place_pin_row $even $edge M4 $low $high 0.048 0.012
  place_pin_row $odd  $edge M6 $low $high 0.064 0.016
}
