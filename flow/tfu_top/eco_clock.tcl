# ============================================================================
# eco_clock.tcl : buffers for clock leaves with slow edges
# ============================================================================

# On run 06 a leaf that clock_crossings.tcl moved off a slice kept its
# driver in the spine and reached its registers over 80 to 150 um of wire,
# with a few repair buffers on the way (152.6 ps of slew at TT, limit 60).
# The tree step now puts a second buffer by such registers, and the global
# route step runs this repair on its own estimate; the repair stage runs it
# again for any clock net still above the limit once routed. Each such net
# gets a buffer at the centroid of its loads and repeaters back towards
# its driver, one at most every 50 um.

# Repeaters' and slices' inputs are left out. A weak clock gate still drives the first
# repeater that this repair adds with a slow edge (110 ps at SS on the
# engine's map_clk leaves), and the next pass would buffer it again.
proc leaf_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] || [$master isBlock] || [regexp {^(BUF|INV|HB)} [$master getName]]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# Name of the cell that drives one pin
proc pin_driver_name {name} {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [[$other getInst] getName]
    }
  }
  error "no driver on $name"
}

proc split_far_leaves {limit buffer_cell {prefix eco}} {
  set block [ord::get_db_block]
  set spacing 50.0
  set index 0

  # Nets of the clock network above the limit
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set slew [leaf_slew $net]
    if {$slew > $limit} {
      lappend slow [list $net $slew]
    }
  }

  foreach entry $slow {
    lassign $entry net slew
    set driver {}
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {[$iterm isOutputSignal]} {
        set driver [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        continue
      }
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    if {$driver eq "" || ![llength $loads]} {
      continue
    }
    set centre_x [expr {$sum_x / [llength $loads] / 1000.0}]
    set centre_y [expr {$sum_y / [llength $loads] / 1000.0}]
    lassign $driver driver_x driver_y
    set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]

    # Buffer beside the loads
    incr index
    insert_buffer -buffer_cell $buffer_cell -load_pins $loads \
      -location [list $centre_x $centre_y] -buffer_name clkbuf_${prefix}_$index -net_name clknet_${prefix}_$index
    set next [pin_driver_name [lindex $loads 0]]

    # Repeaters back towards the driver
    set segments [expr {int(ceil($distance / $spacing))}]
    for {set step 1} {$step < $segments} {incr step} {
      set share [expr {double($segments - $step) / $segments}]
      incr index
      insert_buffer -buffer_cell $buffer_cell -load_pins [list $next/A] \
        -location [list [expr {$driver_x + ($centre_x - $driver_x) * $share}] \
                        [expr {$driver_y + ($centre_y - $driver_y) * $share}]] \
        -buffer_name clkbuf_${prefix}_$index -net_name clknet_${prefix}_$index
      set next [pin_driver_name $next/A]
    }
    puts [format "Clock leaf %-28s %6.1f ps, %3d loads %5.1f um from the driver: %d buffers" \
      [$net getName] $slew [llength $loads] $distance $segments]
  }
}
