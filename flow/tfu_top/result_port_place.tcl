# ============================================================================
# result_port_place.tcl : result port registers by their pins
# ============================================================================

# The result port's registers go into the south edge strip, the port
# register of each res_data bit above its pin and the bit's skid register
# in the row above that, so that res_ready and res_data cross no more than
# the strip (run 05: res_data from the spine missed output setup by
# 111.4 ps). They stay locked through global placement only, as the
# load-return registers do.
set block [ord::get_db_block]
set port_regs [dict create]
set skid_regs [dict create]
set controls  {}

# Database names carry their brackets escaped.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_result_port\.res_data\\?\[(\d+)\\?\]} $name -> bit]} {
    dict set port_regs $bit $inst
  } elseif {[regexp {^u_result_port\.skid_data\\?\[(\d+)\\?\]} $name -> bit]} {
    dict set skid_regs $bit $inst
  } elseif {[regexp {^u_result_port\.(res_valid|collected_ready)} $name]} {
    lappend controls $inst
  }
}

set bits 0
foreach bterm [$block getBTerms] {
  if {[regexp {^res_data\[(\d+)\]$} [$bterm getName]]} {
    incr bits
  }
}
if {[dict size $port_regs] != $bits || [dict size $skid_regs] != $bits || [llength $controls] != 2} {
  utl::error FLW 909 "result port: [dict size $port_regs] port and [dict size $skid_regs] skid registers for $bits bits, [llength $controls] control registers"
}

# Put a register at the free site nearest to (x, y) in the south strip,
# looking first within a few sites of x in every row, then further out
proc place_south {inst x y} {
  if {![place_in_rows $inst $x $y $::south_rows]} {
    utl::error FLW 911 "no free site for [$inst getName] in the south edge strip"
  }
}

set row_height [[lindex $::south_rows 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
for {set bit 0} {$bit < $bits} {incr bit} {
  set pin [[$block findBTerm "res_data\[$bit\]"] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  place_south [dict get $port_regs $bit] $x [expr {2 * $row_height}]
  place_south [dict get $skid_regs $bit] $x [expr {5 * $row_height}]
}

# res_valid by its pin, and the skid's ready by res_ready
foreach inst $controls {
  set port [expr {[string match *res_valid* [$inst getName]] ? "res_valid" : "res_ready"}]
  set pin [[$block findBTerm $port] getBBox]
  place_south $inst [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {2 * $row_height}]
}
utl::info FLW 910 "[expr {2 * $bits + 2}] result port registers placed in the south edge strip"
