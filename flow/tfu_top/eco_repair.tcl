# ============================================================================
# eco_repair.tcl : slew, setup and hold repair on the routed top
# ============================================================================

source [file join [file dirname [info script]] eco_read.tcl]
source [file join [file dirname [info script]] eco_hold.tcl]
source [file join [file dirname [info script]] eco_clock.tcl]
source [file join [file dirname [info script]] eco_grid.tcl]

set block [ord::get_db_block]

proc count_hold_buffers {} {
  llength [lsearch -all -regexp [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] {(^|/)hold}]
}

report_eco_slack before
report_check_types -max_slew -max_capacitance -violators
puts "ECO hold buffers before: [count_hold_buffers]"

# Master and place of every cell, and the pins of every net
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# ============================================================================
# Repair
# ============================================================================

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)

# Nets that a repair changes lose their extracted parasitics. Without a
# source for new ones they read as bare pins: on run 06 a delay cell in
# front of a pin 17 fF away then gained no hold, and the first round's new
# buffers on the block return read 150 ps better than once routed. With the
# placement estimate as source, only the changed nets are estimated and
# the rest keep the extraction. The global route runs only after the
# repairs, since repair_timing stops with GRT-0703 when an incremental
# global route is active beside this source.
est::set_parasitics_src placement

# The L1 return runs (lrb_place.tcl) are do-not-touch, so the slew repair
# leaves them. On run 09's global routes the runs from the north edge strip
# into the channel between slices 1 and 2 reached up to 444 ps at the
# channel repeater for the bits whose pins lie farthest east (about 95 um
# along the strip and 110 um down the channel). A run whose far end has an
# edge over the limit at SS gets a third repeater where it turns from the
# strip into the channel, so that each part is about 100 um. The last run,
# from the channel repeater down to the block return register in the
# spine (about 130 um), ended with up to 327.4 ps at the register on run
# 09's routed layout, where return_data[77] missed setup by 28.8 ps (84.3
# ps of setup time and 107.8 ps of wire); such a run gets a repeater
# halfway down. Its limit is the register's setup time rather than the
# slew limit: on run 10, return_data[112] missed setup by 17.9 ps with a
# 216.0 ps edge at the register, under the 256 ps limit, and 52.4 ps of
# setup time (about 30 ps behind a sharp edge), so the tail limit is 200 ps.

# Repeater of master $master at ($x, $y) um in front of the do-not-touch
# load $load of an L1 return run; the load's instance keeps its own mark.
proc split_l1_run {load master name net_name x y} {
  set block [ord::get_db_block]
  set run [$load getNet]
  set load_inst [$load getInst]
  set load_mark [$load_inst isDoNotTouch]
  set repeater [odb::dbInst_create $block $master $name]
  set part [odb::dbNet_create $block $net_name]
  $load_inst setDoNotTouch 0
  $run setDoNotTouch 0
  $load disconnect
  [$repeater findITerm A] connect $run
  [$repeater findITerm Y] connect $part
  $load connect $part
  [$repeater findITerm VDD] connect [$block findNet VDD]
  [$repeater findITerm VSS] connect [$block findNet VSS]
  $repeater setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $repeater setPlacementStatus PLACED
  foreach object [list $run $repeater $part] {
    $object setDoNotTouch 1
  }
  $load_inst setDoNotTouch $load_mark
}

proc split_slow_l1_runs {limit tail_limit} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set turn_y [ord::dbu_to_microns [expr {[[[$block findInst u_slice_2] getBBox] yMax] + [$block getDbUnitsPerMicron]}]]
  set found 0
  set turns 0
  set tails 0
  for {set bit 0} {$bit < 128} {incr bit} {
    set channel_buffer [$block findInst l1_ret_channel_buffer_$bit]
    if {$channel_buffer eq "NULL"} {
      continue
    }
    incr found
    lassign [$channel_buffer getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]

    # Both edges are read on the routed wires before either split.
    set input_slew [get_property [get_pins l1_ret_channel_buffer_$bit/A] slew_max]
    set register {}
    foreach iterm [[[$channel_buffer findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        set register $iterm
      }
    }
    if {$register eq ""} {
      utl::error FLW 982 "l1_ret_channel_buffer_$bit drives no load"
    }
    set register_name [[$register getInst] getName]/[[$register getMTerm] getName]
    set register_slew [get_property [get_pins $register_name] slew_max]

    if {$input_slew > $limit} {
      split_l1_run [$channel_buffer findITerm A] [$db findMaster BUFx16f_ASAP7_75t_L] \
        l1_ret_turn_buffer_$bit l1_ret_down_channel_$bit $x $turn_y
      puts [format "ECO L1 return run %3d: %.1f ps at the channel repeater, repeater added at the turn" $bit $input_slew]
      incr turns
    }
    if {$register_slew > $tail_limit} {
      lassign [[$register getInst] getLocation] register_x register_y
      split_l1_run $register [$db findMaster BUFx12f_ASAP7_75t_L] \
        l1_ret_tail_buffer_$bit l1_ret_tail_$bit $x [expr {($y + [ord::dbu_to_microns $register_y]) / 2}]
      puts [format "ECO L1 return run %3d: %.1f ps at %s, repeater added halfway down" $bit $register_slew $register_name]
      incr tails
    }
  }
  if {$found != 0 && $found != 128} {
    utl::error FLW 981 "$found of 128 L1 return channel repeaters found"
  }
  puts "ECO L1 return runs split at the turn into the channel: $turns of $found (edge over $limit ps at SS), halfway to the register: $tails (over $tail_limit ps)"
}

# Nets with one load and a long wire get a repeater partway. After the
# stage's route of the whole top, a net keeps its own wires but gains
# neighbours: on run 11, of the nets with one load 140 to 200 um long, the
# edge at the load was 1.37 times that on run 09's routed layout at the
# 90th percentile and 1.98 times at the 99th (same route and resistance,
# up to 39% more coupling), and net15314 went from 191.6 to 385.6 ps. Such
# a net over $length um with an edge over $limit ps is cut at its middle,
# or at the nearest point along the way, straight or round a slice, that
# lies outside every slice.
# Points at a share of the way from driver to load: on the straight line,
# and on the two L-shaped routes round a slice
proc route_points {driver_x driver_y load_x load_y share} {
  set dx [expr {$load_x - $driver_x}]
  set dy [expr {$load_y - $driver_y}]
  set along [expr {$share * (abs($dx) + abs($dy))}]
  set points [list [list [expr {$driver_x + $dx * $share}] [expr {$driver_y + $dy * $share}]]]
  set sx [expr {$dx < 0 ? -1 : 1}]
  set sy [expr {$dy < 0 ? -1 : 1}]
  if {$along <= abs($dx)} {
    lappend points [list [expr {$driver_x + $sx * $along}] $driver_y]
  } else {
    lappend points [list $load_x [expr {$driver_y + $sy * ($along - abs($dx))}]]
  }
  if {$along <= abs($dy)} {
    lappend points [list $driver_x [expr {$driver_y + $sy * $along}]]
  } else {
    lappend points [list [expr {$driver_x + $sx * ($along - abs($dy))}] $load_y]
  }
  return $points
}

proc split_long_nets {length limit buffer_cell} {
  set block [ord::get_db_block]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set candidates {}
  set inside 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
      continue
    }
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $drivers] != 1 || [llength $loads] != 1} {
      continue
    }
    lassign [[lindex $drivers 0] getAvgXY] - driver_x driver_y
    lassign [[lindex $loads 0] getAvgXY] - load_x load_y
    if {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / 1000.0 < $length} {
      continue
    }
    set load [lindex $loads 0]
    set name [[$load getInst] getName]/[[$load getMTerm] getName]
    if {[get_property [get_pins $name] slew_max] < $limit} {
      continue
    }
    set place ""
    foreach share {0.5 0.4 0.6 0.3 0.7} {
      foreach point [route_points $driver_x $driver_y $load_x $load_y $share] {
        lassign $point x y
        set free 1
        foreach box $slices {
          lassign $box x_min y_min x_max y_max
          if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
            set free 0
          }
        }
        if {$free} {
          set place [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
          break
        }
      }
      if {$place ne ""} {
        break
      }
    }
    if {$place eq ""} {
      incr inside
      continue
    }
    lappend candidates [list $name $place]
  }
  set index 0
  foreach candidate $candidates {
    lassign $candidate name place
    incr index
    insert_buffer -buffer_cell $buffer_cell -load_pins [list $name] -location $place \
      -buffer_name slew_split_$index -net_name slew_split_net_$index
  }
  puts "ECO long nets with one load cut by a repeater: $index (over $length um, edge over $limit ps), $inside left with no place outside the slices"
}

set repair $::env(ECO_REPAIR)
set start [clock seconds]
if {"grid" in $repair} {
  add_spine_centre_band
}
# The slew repair runs before the setup repair as well as after it: on
# run 08 a setup repair with none before it in the session crashed in its
# buffer removal (signal 11 in GlobalRouter::getPinGridPositions).
if {"slew" in $repair} {
  # The turn limit allows for the route of the whole top: on run 11 the
  # channel repeaters' edges came out up to 1.6 times those read on run
  # 09's routed layout (l1_ret_channel_buffer_87 193.7 to 316.9 ps).
  split_slow_l1_runs 190 200
  repair_design -slew_margin 20 -cap_margin 20
}
if {"clock" in $repair} {
  split_far_leaves $::env(ECO_CLOCK_SLEW) $::env(ECO_CLOCK_BUFFER)
}
if {"setup" in $repair} {
  # Sizing and buffer removal first mend the paths that the hold repair
  # after the tree left behind weak placement buffers (res_ready into the
  # result port on run 06). A margin keeps room for the routed wires of the
  # cells that it changes. No buffer is added: the buffers that this repair
  # put on the block return of run 06 read about 100 ps better on the
  # placement estimate than once routed (setup -91.6 ps at SS into slices 4
  # and 0), while a resized cell keeps the extracted wires of its nets.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning \
    -skip_buffering -max_iterations 3000
}
if {"slew" in $repair} {
  # After the setup repair, which removes buffers: on run 07 the slew
  # repair ahead of it left 23 pins over the limit, and alone met them all.
  repair_design -slew_margin 20 -cap_margin 20
  split_long_nets 130 170 BUFx4f_ASAP7_75t_L
}
if {"hold" in $repair} {
  # Hold is judged with SS loaded beside FF, so that each delay cell keeps
  # setup at SS. HB4xp67 gives 36 to 45 ps at FF on a light load, against
  # 15 to 19 ps for BUFx2. The platform bars the HB cells with the other
  # fractional drives (*xp*).
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
  repair_hold_at_loads $::env(ECO_HOLD_MARGIN) $::env(ECO_SLICE_HOLD_MARGIN) $::env(ECO_PORT_HOLD_MARGIN) \
    $::env(ECO_SETUP_MARGIN) 6 \
    hold_$::env(ECO_OUTPUT)
}
puts "ECO $repair repair: [expr {[clock seconds] - $start}] s"

report_eco_slack "after $repair"
report_check_types -max_slew -max_capacitance -violators
puts "ECO hold buffers after: [count_hold_buffers]"

# ============================================================================
# Legalisation
# ============================================================================

# Cells that kept master and place are locked, so only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Nets to route again
# ============================================================================

# Every net whose pins changed (a buffer added or taken out), and every net
# on a new, resized or moved cell, loses its wires, and the route step
# draws it again from its new guides.
set masters {}
set nets {}
set changed {}
set estimated $changed_nets
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}
      && (![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net])} {
    dict set nets $net 1
    dict set estimated [$net getName] 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set now [list $master [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq $now} {
      continue
    }
    set kind [expr {[lindex [dict get $before $name] 0] eq $master ? "moved" : "resized"}]
  } else {
    set kind new
  }
  dict incr masters "$kind $master"
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets $net 1
      if {$kind ne "resized"} {
        dict set estimated [$net getName] 1
      }
    }
  }
}

# Nets that the next session reads on the estimate (eco_read.tcl): those
# whose pins changed here or in a session before, and those on new and
# moved cells. A resized cell keeps its wires.
set stream [open $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_changed.txt w]
puts $stream [join [lsort [dict keys $estimated]] "\n"]
close $stream
puts "ECO nets changed since the extraction: [dict size $estimated]"
dict for {kind count} $masters {
  puts [format "ECO cells %-8s %-28s %5d" {*}$kind $count]
}
set on_cells [dict size $nets]

# Guides for those nets. An incremental global route left 2,244 of the
# 7,530 changed nets of run 06 without guides, even with their pins
# connected again while it ran, and the router then left them unrouted. A
# global route of the whole top gives every net guides in about 15 s; the
# route step holds the wires of every net that keeps them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -resistance_aware \
  -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_congestion.rpt

# A held wire on M1 or M2 over a changed cell can cover every access point
# of its pins, and the router, which keeps held wires, then leaves a short.
# Such nets are routed again too. The cells are sorted into 5 um bins
# first.
set bin 5000
set bins {}
foreach inst $changed {
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      dict lappend bins $x,$y $corners
    }
  }
}

proc over_changed_cell {shape bins bin} {
  for {set x [expr {[$shape xMin] / $bin}]} {$x <= [$shape xMax] / $bin} {incr x} {
    for {set y [expr {[$shape yMin] / $bin}]} {$y <= [$shape yMax] / $bin} {incr y} {
      if {![dict exists $bins $x,$y]} {
        continue
      }
      foreach corners [dict get $bins $x,$y] {
        lassign $corners x_min y_min x_max y_max
        if {[$shape xMin] < $x_max && [$shape xMax] > $x_min && [$shape yMin] < $y_max && [$shape yMax] > $y_min} {
          return 1
        }
      }
    }
  }
  return 0
}

set iterator [odb::dbWirePathItr]
set path     [odb::dbWirePath]
set piece    [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $nets $net]} {
    continue
  }
  $iterator begin [$net getWire]
  set found 0
  while {!$found && [$iterator getNextPath $path]} {
    while {!$found && [$iterator getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer in {M1 M2}} {
        set found [over_changed_cell $shape $bins $bin]
      }
    }
  }
  if {$found} {
    dict set nets $net 1
  }
}
puts "ECO nets to route: [dict size $nets], [expr {[dict size $nets] - $on_cells}] of them for wires over changed cells"

dict for {net flag} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Access points for the new and moved pins. The route step reads them from
# the database, since the router's own pin access fails once most nets are
# held as special nets (see eco_route.tcl).
pin_access

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
