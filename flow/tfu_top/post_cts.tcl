# ============================================================================
# post_cts.tcl : slice clock trunk, balance and repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again before the trunk is balanced.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# ============================================================================
# Arrivals
# ============================================================================

# Mean late (SS) and early (FF) arrival over a list of pins, in ps
proc mean_arrival {pins} {
  set late  0.0
  set early 0.0
  foreach pin $pins {
    set late  [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  return [list [expr {$late / [llength $pins]}] [expr {$early / [llength $pins]}]]
}

set ::register_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend ::register_pins $pin
  }
}

# Insertion delay inside the slice, from its timing views
set ::slice_insertion [dict create]
set channel [open $::env(SLICE_INSERTION)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^core_clk\s+(\w+)\s+([0-9.]+) ps} $line -> corner delay]} {
    dict set ::slice_insertion $corner $delay
  }
}
close $channel
foreach corner {slow fast} {
  if {![dict exists $::slice_insertion $corner]} {
    utl::error FLW 971 "$::env(SLICE_INSERTION) gives no $corner insertion delay"
  }
}

# ============================================================================
# Slice trunk
# ============================================================================

# insert_buffer stops in the naming of the kept result lanes' hierarchy, so
# the trunk is built in the database. The new buffer drives the given loads
# from their present net.
proc add_buffer {master_name name x y loads} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set input  [[lindex $loads 0] getNet]
  set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  return $inst
}

# A net from a trunk buffer to one load gets repeaters every
# repeater_pitch um on the straight line between them, since an unrepeated
# 250 um run on M5 took about 150 ps at SS.
set ::repeater_pitch 100.0

proc repeat {driver} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set net  [[$driver findITerm Y] getNet]
  set load {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $driver} {
      lappend load $iterm
    }
  }
  lassign [$driver getLocation] x0 y0
  lassign [[[lindex $load 0] getInst] getLocation] x1 y1
  set count [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / $dbu / $::repeater_pitch)}]
  for {set index $count} {$index > 0} {incr index -1} {
    set fraction [expr {double($index) / ($count + 1)}]
    set inst [add_buffer $::trunk_buffer [$driver getName]_repeater_$index \
      [expr {($x0 + ($x1 - $x0) * $fraction) / $dbu}] [expr {($y0 + ($y1 - $y0) * $fraction) / $dbu}] $load]
    set load [list [$inst findITerm A]]
  }
}

# The clock port sits at the south edge centre. A buffer beside it drives
# up the middle channel to a buffer at the spine centre. That one feeds a
# west and an east buffer, each halfway to its two slice columns, and
# these feed one buffer a column on the spine, between the column's north
# and south clock pins. Every branch of the trunk is then equally long.
set clock_net [$block findNet clk]
set port_box  [[lindex [$clock_net getBTerms] 0] getBBox]
set port_x    [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y    [expr {[$port_box yMax] / double($dbu) + 4.0}]

set slices {}
set sum_y 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices $inst
    set sum_y [expr {$sum_y + [[[$inst findITerm clk] getBBox] yMin]}]
    [$inst findITerm clk] connect $clock_net
  }
}
set spine_y [expr {$sum_y / [llength $slices] / $dbu}]
set ::trunk_buffer BUFx24_ASAP7_75t_L

proc pin_x {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$inst findITerm clk] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

set port_buffer [add_buffer $::trunk_buffer clkbuf_slice_port $port_x $port_y \
  [lmap inst $slices {$inst findITerm clk}]]
set spine_buffer [add_buffer $::trunk_buffer clkbuf_slice_spine $port_x $spine_y \
  [lmap inst $slices {$inst findITerm clk}]]

foreach side {west east} {
  set columns [dict create]
  foreach inst $slices {
    set x [pin_x $inst]
    if {($side eq "west") == ($x < $port_x)} {
      dict lappend columns [format %.3f $x] [$inst findITerm clk]
    }
  }
  set column_x [lsort -real [dict keys $columns]]
  set side_x [expr {([lindex $column_x 0] + [lindex $column_x end]) / 2.0}]
  add_buffer $::trunk_buffer clkbuf_slice_$side $side_x $spine_y [concat {*}[dict values $columns]]
  set index 0
  foreach x $column_x {
    add_buffer $::trunk_buffer clkbuf_slice_${side}_$index $x $spine_y [dict get $columns $x]
    incr index
  }
}

# The spine buffer drives one arm buffer for each side beside it, and the
# arms and the port buffer's line get repeaters.
lassign [$spine_buffer getLocation] x y
foreach side {west east} {
  set side_buffer [$block findInst clkbuf_slice_$side]
  set arm [add_buffer $::trunk_buffer clkbuf_slice_${side}_arm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [list [$side_buffer findITerm A]]]
  repeat $arm
}
repeat $port_buffer
estimate_parasitics -placement

# ============================================================================
# Port registers
# ============================================================================

# The port budgets count from the mean arrival at the registers, and the
# registers on port paths should stay within 30 ps of it at every corner.
# A leaf whose port registers come early gets delay buffers ahead of its
# driving buffer or clock gate, placed beside it, about 25 ps each at SS.
# A leaf that comes late, mostly at the die edges where the tree's far
# branches end, is fed instead from a tap near the clock port, through
# repeaters and then delay buffers beside it up to the mean. The stacked
# buffers are legalised before the balance and the repair see them.
# Moving leaves to other tree nets was tried first and left them further
# off once the wires were estimated again.

# Registers of the clock on paths from its input ports and to its output
# ports, scan ports included, found through the logic between them
proc sequential {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]}]
}

proc port_registers {clock} {
  set block [ord::get_db_block]
  set names [dict create]
  set seen  [dict create]
  set nets  {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni {clk pclk rst_n presetn scan_en test_mode} && [$bterm getNet] ne "NULL"} {
      lappend nets [list [$bterm getNet] [$bterm getIoType]]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net direction
    if {[dict exists $seen "$direction [$net getName]"]} {
      continue
    }
    dict set seen "$direction [$net getName]" 1
    if {$direction eq "INPUT"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[sequential $inst]} {
          dict set names $inst 1
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] INPUT]
          }
        }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[sequential $inst]} {
        dict set names $inst 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [list [$input getNet] OUTPUT]
        }
      }
    }
  }
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $names [sta::sta_to_db_inst $cell]] && [regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
      lappend registers $pin
    }
  }
  return $registers
}

proc mover_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  return $input
}

set port_tolerance 20.0
set port_step      25.0
set delay_buffer   BUFx4_ASAP7_75t_L

# The taps hang on a root of their own on the clock port's net, beside the
# slice trunk's port buffer, so that they neither load the slice trunk nor
# miss the delay that the balance below puts ahead of the tree's roots.
set tap_root [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_buffer] clkbuf_port_tap_root]
set tap_net  [odb::dbNet_create $block clkbuf_port_tap_root_net]
$tap_net setSigType CLOCK
[$tap_root findITerm A] connect $clock_net
[$tap_root findITerm Y] connect $tap_net
$tap_root setLocation [expr {round($port_x * $dbu)}] [expr {round(($port_y + 2.0) * $dbu)}]
$tap_root setPlacementStatus PLACED
$tap_root setSourceType TIMING

foreach clock {core_clk apb_clk} {
  set all_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend all_pins $pin
    }
  }
  lassign [mean_arrival $all_pins] mean_late mean_early
  set ports [port_registers $clock]

  set leaves [dict create]
  foreach pin $ports {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    dict lappend leaves [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst] $pin
  }
  set delayed 0
  set tapped  0
  set added   0
  set index   0
  dict for {mover pins} $leaves {
    lassign [mean_arrival $pins] late early
    if {abs($mean_late - $late) <= $port_tolerance} {
      continue
    }
    incr index
    lassign [$mover getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    if {$late > $mean_late} {
      if {$clock ne "core_clk"} {
        continue
      }
      set tap [add_buffer $::trunk_buffer clkbuf_port_tap_$index $x $y [list [mover_input $mover]]]
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $tap_net
      lassign [$tap_root getLocation] tap_x tap_y
      $tap setLocation $tap_x $tap_y
      repeat $tap
      estimate_parasitics -placement
      lassign [mean_arrival $pins] late early
      incr tapped
    }

    # delay buffers up to the mean, counted again once after the first
    for {set pass 0} {$pass < 2} {incr pass} {
      set count [expr {round(($mean_late - $late) / $port_step)}]
      for {set step 0} {$step < $count} {incr step} {
        add_buffer $delay_buffer clkbuf_port_delay_${index}_${pass}_$step $x $y [list [mover_input $mover]]
        incr added
      }
      if {$count < 1} {
        break
      }
      estimate_parasitics -placement
      lassign [mean_arrival $pins] late early
    }
    incr delayed
  }
  estimate_parasitics -placement

  set worst_late  0.0
  set worst_early 0.0
  foreach pin $ports {
    set worst_late  [expr {max($worst_late, abs([get_property $pin arrival_max_rise] - $mean_late))}]
    set worst_early [expr {max($worst_early, abs([get_property $pin arrival_min_rise] - $mean_early))}]
  }
  puts [format "Port registers of %s: %d on %d leaves, %d leaves moved, %d of them onto taps, %d delay buffers, at most %.1f / %.1f ps off the mean of %.1f / %.1f ps (SS / FF)" \
    $clock [llength $ports] [dict size $leaves] $delayed $tapped $added $worst_late $worst_early $mean_late $mean_early]
}

set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Balance
# ============================================================================

# A slice register sees the clock at its pin plus its own insertion. The
# later side is judged by the mean of its lead at SS and at FF, since the
# slices' own tree scales less from FF to SS than the top's. The early side
# gets delay buffers in front of its root, one at a time, for as long as
# the larger of the two leads shrinks: the slices at the spine buffer's
# input, the top's registers ahead of the tree's root buffer.
set ::slice_pins [lmap inst $slices {get_pins [$inst getName]/clk}]
set tree_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] ne $port_buffer} {
    lappend tree_roots $iterm
  }
}

proc balance_error {} {
  lassign [mean_arrival $::register_pins] register_late register_early
  lassign [mean_arrival $::slice_pins] slice_late slice_early
  set late  [expr {$slice_late + [dict get $::slice_insertion slow] - $register_late}]
  set early [expr {$slice_early + [dict get $::slice_insertion fast] - $register_early}]
  puts [format "Clock balance: registers %6.1f / %6.1f ps, slice pins %6.1f / %6.1f ps, slice registers later by %6.1f / %6.1f ps (SS / FF)" \
    $register_late $register_early $slice_late $slice_early $late $early]
  return [list $late $early]
}

proc worst {error} {
  return [tcl::mathfunc::max {*}[lmap value $error {expr {abs($value)}}]]
}

set added 0
set error [balance_error]
lassign [$spine_buffer getLocation] delay_x delay_y
if {[tcl::mathop::+ {*}$error] < 0} {
  set loads [list [$spine_buffer findITerm A]]
  set x     [expr {double($delay_x) / $dbu}]
  set y     [expr {double($delay_y) / $dbu}]
} else {
  set loads $tree_roots
  set x     $port_x
  set y     $port_y
}
while {$added < 12} {
  set buffer [add_buffer $delay_buffer clkbuf_balance_$added $x $y $loads]
  estimate_parasitics -placement
  set next [balance_error]
  incr added
  if {[worst $next] < [worst $error]} {
    set error $next
    continue
  }

  # The last buffer made it worse and is taken out again.
  set input_net  [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  incr added -1
  estimate_parasitics -placement
  balance_error
  break
}
puts "Clock balance: $added delay buffers"

detailed_placement
estimate_parasitics -placement
balance_error

# The budgets are read again, from the register now nearest the mean.
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

# Setup is repaired in the functional mode. With test_mode free, paths
# through the scan bypasses that never carry data (about -140 ps) held the
# repair before the result outputs. The functional mode's case analysis is
# set on the flow's constraints, since a second SDC read on top of them
# would keep both sets of scan port budgets. Hold is then repaired with
# test_mode and scan_en free again, so the shift paths get their buffers.
set_dont_use $::env(DONT_USE_CELLS)

set functional_cases [list [get_ports {test_mode scan_en}] 0 [get_pins {u_mbist.bist_active$_*/QN}] 1]
foreach {pins value} $functional_cases {
  set_case_analysis $value $pins
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

foreach {pins value} $functional_cases {
  unset_case_analysis $pins
}
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 60 -verbose

set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
balance_error
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach {pins value} $functional_cases {
  set_case_analysis $value $pins
}
report_worst_slack -max -digits 1
foreach {pins value} $functional_cases {
  unset_case_analysis $pins
}
