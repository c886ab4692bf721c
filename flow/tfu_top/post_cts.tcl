# ============================================================================
# post_cts.tcl : slice clock trunk, balance and repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] clock_regions.tcl]

# The budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again before the trunk is balanced.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# ============================================================================
# Arrivals
# ============================================================================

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
# Port register regions
# ============================================================================

# Each region root from pre_cts.tcl sits on the main tree's macro branch,
# one leaf deep, so its registers come a whole region tree after the mean.
# The root is moved to the main tree net, nearby, whose arrival leaves room
# for the region's own insertion, and delay buffers beside the root make up
# the rest. Rounds after legalisation correct the estimate.
find_region_pins
set region_roots [dict keys $::region_pins]
set region_insertion [dict create]
foreach root $region_roots {
  lassign [mean_arrival [dict get $::region_pins $root]] late early
  set root_arrival [get_property [get_pins [$root getName]/A] arrival_max_rise]
  dict set region_insertion $root [expr {$late - $root_arrival}]
}

# Roots off the macro branch, and the buffers left without loads
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

foreach root $region_roots {
  set input [$root findITerm A]
  set net [$input getNet]
  $input disconnect
  while {$net ne $clock_net && [load_count $net] == 0} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}
estimate_parasitics -placement

set ::taps [main_taps $clock_net]
lassign [mean_arrival $::main_pins] main_late main_early
foreach root $region_roots {
  attach $root [expr {$main_late + [lindex [target_offset $root] 0] - [dict get $region_insertion $root]}]
}

set legalise {
  set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  estimate_parasitics -placement
}
uplevel #0 $legalise
report_regions "tree, placement estimate"
correct_regions 6 {} $legalise
report_regions "tree, corrected"

proc port_skew_report {} {
  foreach clock {core_clk apb_clk} {
    set all_pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend all_pins $pin
      }
    }
    lassign [mean_arrival $all_pins] mean_late mean_early
    set ports [port_registers $clock]
    set worst_late  0.0
    set worst_early 0.0
    foreach pin $ports {
      set worst_late  [expr {max($worst_late, abs([get_property $pin arrival_max_rise] - $mean_late))}]
      set worst_early [expr {max($worst_early, abs([get_property $pin arrival_min_rise] - $mean_early))}]
    }
    puts [format "Port registers of %s: %d, at most %.1f / %.1f ps off the mean of %.1f / %.1f ps (SS / FF)" \
      $clock [llength $ports] $worst_late $worst_early $mean_late $mean_early]
  }
}
port_skew_report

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
  set buffer [add_buffer $::delay_buffer clkbuf_balance_$added $x $y $loads]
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
