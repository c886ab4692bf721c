# ============================================================================
# post_cts.tcl : leaf splits, SRAM clocks and repair after the tree
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The port delays count from the mean arrival at the registers, which only
# exists once the tree is built, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement

# ============================================================================
# Long leaves
# ============================================================================

# The tree builder can leave a few registers of a gated group on a leaf
# driver far from them (five flops 80 um away read 68 ps of clock slew at
# TT). Registers beyond leaf_reach from their driver are moved behind a
# buffer of their own, halfway between the driver and their centre. This
# runs before the SRAM clocks are hung, since it moves register arrivals.
set leaf_reach  45.0
set leaf_buffer BUFx12f_ASAP7_75t_L

set long_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > $leaf_reach} {
      lappend far $iterm
    }
  }
  if {[llength $far]} {
    lappend long_leaves [list $net $far]
  }
}

foreach leaf $long_leaves {
  lassign $leaf net far
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set middle_x [expr {($driver_x + $sum_x / [llength $far]) / 2.0 / $dbu}]
  set middle_y [expr {($driver_y + $sum_y / [llength $far]) / 2.0 / $dbu}]
  set net_name [$net getName]

  insert_buffer -buffer_cell $leaf_buffer -load_pins $pins -location [list $middle_x $middle_y] \
    -buffer_name clkbuf_split -net_name clknet_split
  [[lindex $far 0] getNet] setSigType CLOCK

  puts [format "Long leaf %-44s %2d registers moved to a buffer at %6.1f %6.1f um" \
    $net_name [llength $far] $middle_x $middle_y]
}

estimate_parasitics -placement

# ============================================================================
# SRAM clocks
# ============================================================================

# Each SRAM clock pin is placed ahead of the flops that drive its inputs.
# The lead is sized at FF from the macro's 50 ps hold less about 15 ps of
# clock-to-output and wire, and it comes out of the tag-match path at SS.
set sram_lead     35.0
set search_radius 60.0
set tries         8

proc early_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_min_rise]
}

# Flops in the fan-in of the macro's inputs, through logic only.
proc input_flops {sram} {
  set flops {}
  set seen  {}
  set nets  {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] $clock_pin
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return [dict values $flops]
}

# A tree net qualifies when no clock gate lies between it and the clock
# port, since the SRAM gate must see every edge.
proc ungated {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 0
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
}

set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL" && [ungated $net]} {
    lappend tree_nets $net
  }
}

foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set sram_clock [$sram findITerm clk]
  set gate [[[$sram_clock getNet] getFirstOutput] getInst]
  set gate_clock [$gate findITerm CLK]
  if {[$gate_clock getNet] ne "NULL"} {
    utl::error FLW 951 "the gate of [$sram getName] is already on the tree"
  }

  set flops [input_flops $sram]
  set sum 0.0
  foreach clock_pin $flops {
    set sum [expr {$sum + [early_arrival $clock_pin]}]
  }
  set flop_arrival [expr {$sum / [llength $flops]}]
  set target [expr {$flop_arrival - $sram_lead}]

  # nearby tree nets, ranked by the arrival at their driver
  lassign [$gate getLocation] gate_x gate_y
  set ranked {}
  foreach net $tree_nets {
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    if {$distance > $search_radius} {
      continue
    }
    lappend ranked [list [expr {abs([early_arrival $driver] - $target)}] $net]
  }
  if {![llength $ranked]} {
    utl::error FLW 952 "no ungated tree net within $search_radius um of [$gate getName]"
  }

  # The gate adds its own delay, so the nearest few are tried and the
  # best measured arrival at the macro is kept.
  set best_error 1e9
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$tries - 1}]] {
    set net [lindex $entry 1]
    $gate_clock connect $net
    set error [expr {abs([early_arrival $sram_clock] - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best_net $net
    }
    $gate_clock disconnect
  }
  $gate_clock connect $best_net

  puts [format "SRAM %-28s on %-36s flops %4d at %6.1f ps, clock pin at %6.1f ps (FF)" \
    [$sram getName] [$best_net getName] [llength $flops] $flop_arrival [early_arrival $sram_clock]]
}

# ============================================================================
# Repair
# ============================================================================

read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement

repair_timing_helper

set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
