# ============================================================================
# post_cts.tcl : slice clock trunk, balance and repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] port_registers.tcl]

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
# Port register regions
# ============================================================================

# Each region root from pre_cts.tcl sits on the main tree's macro branch,
# one leaf deep, so its registers come a whole region tree after the mean.
# The root is moved to the main tree net, nearby, whose arrival leaves room
# for the region's own insertion, and delay buffers beside the root make up
# the rest. Two rounds after legalisation correct the estimate.
set ::pin_of [dict create]
foreach pin $::register_pins {
  dict set ::pin_of [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $pin
}

# Database names carry their brackets escaped, as get_pins wants them.
proc sta_pin {name} {
  return [get_pins $name]
}

# Register clock pins below a net, through the tree's buffers
proc leaf_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $::pin_of [$inst getName]]} {
        lappend pins [dict get $::pin_of [$inst getName]]
      } elseif {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* [[$inst getMaster] getName]] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $pins
}

set region_names {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_region_\d+$} [$inst getName]]} {
    lappend region_names [$inst getName]
  }
}
set region_roots [lmap name [lsort -dictionary $region_names] {$block findInst $name}]

set ::region_pins  [dict create]
set region_insertion [dict create]
set region_pin_set [dict create]
foreach root $region_roots {
  set pins [leaf_pins [[$root findITerm Y] getNet]]
  dict set ::region_pins $root $pins
  foreach pin $pins {
    dict set region_pin_set [get_full_name $pin] 1
  }
  lassign [mean_arrival $pins] late early
  set root_arrival [get_property [sta_pin [$root getName]/A] arrival_max_rise]
  dict set region_insertion $root [expr {$late - $root_arrival}]
}
set ::main_pins {}
foreach pin $::register_pins {
  if {![dict exists $region_pin_set [get_full_name $pin]]} {
    lappend ::main_pins $pin
  }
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

# Nets of the main tree, from the clock port through its buffers, with the
# arrival at their driver and the places they reach
set taps {}
set nets [list $clock_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set driver [$net getFirstOutput]
  set arrival [expr {$driver eq "NULL" ? 0.0 : [get_property [sta_pin [[$driver getInst] getName]/Y] arrival_max_rise]}]
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [[$iterm getInst] getLocation]
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] \
      && ![string match clkbuf_slice_* [$inst getName]] && ![string match clkbuf_region_* [$inst getName]] \
      && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  lappend taps [list $net $arrival $points]
}

proc region_error {root} {
  lassign [mean_arrival $::main_pins] main_late main_early
  lassign [mean_arrival [dict get $::region_pins $root]] late early
  return [list [expr {$late - $main_late}] [expr {$early - $main_early}]]
}

# The name of the delay buffers and the tap driver of a root
proc is_delay {root inst} {
  return [string match [$root getName]_delay_* [$inst getName]]
}

proc add_delay {root} {
  lassign [$root getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  add_buffer $::delay_buffer [$root getName]_delay_$::delay_count [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [list [$root findITerm A]]
  incr ::delay_count
}

proc remove_delay {root} {
  set input [$root findITerm A]
  set net [$input getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [[$net getFirstOutput] getInst]
  if {![is_delay $root $driver]} {
    return 0
  }
  set upstream [[$driver findITerm A] getNet]
  $input disconnect
  $input connect $upstream
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  return 1
}

# An unbuffered branch of d um adds about 0.05 d + 0.0019 d^2 ps at SS
# (M5, LVT driver).
proc wire_delay {distance} {
  return [expr {0.05 * $distance + 0.0019 * $distance * $distance}]
}

# The tap for a root that wants the clock at a given arrival: the nearest
# main tree net within 160 um that reaches it in time, a picosecond of lead costing as
# much as a micrometre of wire. A second choice for the same root adds the
# error of the first estimate.
proc attach {root wanted {bias 0.0}} {
  while {[remove_delay $root]} {}
  set input [$root findITerm A]
  if {[$input getNet] ne "NULL"} {
    set net [$input getNet]
    set driver [[$net getFirstOutput] getInst]
    $input disconnect
    if {[$driver getName] eq "[$root getName]_tap"} {
      set net [[$driver findITerm A] getNet]
      odb::dbNet_destroy [[$driver findITerm Y] getNet]
      odb::dbInst_destroy $driver
    }
    dict incr ::tap_use [$net getName] -1
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$root getLocation] root_x root_y
  set best {}
  set best_cost 1e9
  foreach tap $::taps {
    lassign $tap net arrival points
    if {[dict exists $::tap_use [$net getName]] && [dict get $::tap_use [$net getName]] >= $::tap_limit} {
      continue
    }
    set distance 1e9
    foreach point $points {
      lassign $point x y
      set length [expr {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu)}]
      if {$length < $distance} {
        set distance $length
        set nearest $point
      }
    }
    set reach [expr {$arrival + [wire_delay $distance]}]
    if {$distance > $::tap_reach} {
      set reach [expr {$arrival + $::tap_driver_delay + [wire_delay $distance] / 3.0}]
    }
    set reach [expr {$reach + $bias}]
    if {$reach > $wanted + 5.0 || $distance > $::tap_range} {
      continue
    }
    set cost [expr {$wanted - $reach + $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $reach $distance $nearest]
    }
  }
  if {![llength $best] && $::tap_range < 1e6} {
    set range $::tap_range
    set ::tap_range 1e9
    attach $root $wanted $bias
    set ::tap_range $range
    return
  }
  if {![llength $best]} {
    utl::error FLW 972 "no main tree net reaches [$root getName] by [format %.1f $wanted] ps"
  }
  lassign $best net reach distance nearest
  dict set ::predicted $root [expr {$reach - $bias}]
  dict incr ::tap_use [$net getName]
  $input connect $net

  # A far root gets a strong driver beside the tap, so that its long branch
  # neither loads the tap net nor slows its other roots.
  if {$distance > $::tap_reach} {
    lassign $nearest x y
    add_buffer $::tap_driver [$root getName]_tap [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [list $input]
  }
  set count [expr {round(($wanted - $reach) / $::delay_step)}]
  for {set step 0} {$step < $count} {incr step} {
    add_delay $root
  }
  puts [format "  %-18s on %-28s %5.1f um away, reached at %6.1f ps for %6.1f ps, %d delay buffers" \
    [$root getName] [$net getName] $distance $reach $wanted $count]
}

set ::delay_buffer BUFx4_ASAP7_75t_L
set delay_buffer   $::delay_buffer
set ::delay_step   25.0
set ::delay_count  0
set ::tap_limit    4
set ::tap_reach    40.0
set ::tap_range    160.0
set ::tap_driver   BUFx12f_ASAP7_75t_L
set ::tap_driver_delay 20.0
set ::tap_use      [dict create]
set ::predicted    [dict create]
set ::taps         $taps

lassign [mean_arrival $::main_pins] main_late main_early
foreach root $region_roots {
  attach $root [expr {$main_late - [dict get $region_insertion $root]}]
}

# A region more than 12 ps off, in the mean of SS and FF, gets delay
# buffers added or taken away, or, when it is late with none left, a tap
# that arrives earlier. Regions are corrected one at a time, since they
# share taps.
for {set round 0} {$round < 6} {incr round} {
  set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  estimate_parasitics -placement
  set changed 0
  foreach root $region_roots {
    lassign [region_error $root] error_slow error_fast
    set error [expr {($error_slow + $error_fast) / 2.0}]
    set pins [dict get $::region_pins $root]
    lassign [$root getLocation] x y
    puts [format "  %-18s %4d registers at (%5.1f, %5.1f) um, off the main mean by %6.1f / %6.1f ps (SS / FF)" \
      [$root getName] [llength $pins] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $error_slow $error_fast]
    if {abs($error) <= 12.0} {
      continue
    }
    incr changed
    set count [expr {round(abs($error) / $::delay_step)}]
    if {$error < 0} {
      for {set step 0} {$step < $count} {incr step} {
        add_delay $root
      }
      estimate_parasitics -placement
      continue
    }
    set removed 0
    while {$removed < $count && [remove_delay $root]} {
      incr removed
    }
    if {$removed == 0} {
      set arrival [get_property [sta_pin [$root getName]/A] arrival_max_rise]
      attach $root [expr {$arrival - $error}] [expr {$arrival - [dict get $::predicted $root]}]
    }
    estimate_parasitics -placement
  }
  puts "Region round $round: $changed regions corrected"
  if {!$changed} {
    break
  }
}
estimate_parasitics -placement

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
