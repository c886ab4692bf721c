# ============================================================================
# eco_hold.tcl : delay cells at the load pins of hold misses
# ============================================================================

# The resizer's hold repair puts its delay cells at the driver, so on a
# shared net every load gets the delay, and a weak HB cell then drives the
# long wire. On run 06 its cells on the lrb_in and res_ready nets took
# setup at SS from -62.0 to -212.4 ps once routed. Here each delay cell
# goes in front of the one pin that misses, beside it, and a cell is kept
# only while setup at that pin keeps its margin at every loaded corner.

set eco_delay_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}

# Delay of each delay cell at SS per ps of input edge: the slope of its
# Liberty table between 40 and 320 ps of input transition at a light load
# (0.72 fF, falling output, the slower), times the late derate of 1.05.
set eco_delay_slope {HB4xp67_ASAP7_75t_R 0.33 HB3xp67_ASAP7_75t_R 0.29 HB2xp67_ASAP7_75t_R 0.24
                     HB1xp67_ASAP7_75t_R 0.15}

# Worst slack at one pin, in ps
proc pin_slack {pin side corners} {
  set worst inf
  foreach corner $corners {
    foreach path [find_timing_paths -to $pin -corner $corner -path_delay $side] {
      set worst [expr {min($worst, [$path slack] * 1e12)}]
    }
  }
  return $worst
}

# Worst setup slack of the paths through one pin, in ps
proc through_slack {pin corners} {
  set worst inf
  foreach corner $corners {
    foreach path [find_timing_paths -through $pin -corner $corner -path_delay max] {
      set worst [expr {min($worst, [$path slack] * 1e12)}]
    }
  }
  return $worst
}

# Latest arrival and slowest edge at one pin, in ps, over the loaded corners
proc pin_late {pin} {
  list [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}] \
       [get_property $pin slew_max]
}

# Driver pin of the net on one pin, or nothing when a port drives it
proc net_driver {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
    }
  }
  return ""
}

# What the estimate may leave out when a delay cell goes in front of a load
# pin, in ps at SS, added to the setup margin that the cell must keep.
# First, the cell stands at the pin, and the wire in front of it was read on
# the extraction, which the estimate of the changed net replaces: the
# arrival and the edge that the pin had against those at the cell's input,
# the edge times the cell's slope. Second, a routed net can come out
# slower than its estimate: on run 09's routed base, of the 4,328 nets with
# one load 40 um or more from the driver, the routed edge at the load was
# at the median 1.02 to 1.13 times the estimate's, and at the 90th
# percentile 1.25 to 1.70 times, by length. So 60% more of the estimate's
# wire delay in front of the cell and of its edge there, times the slope,
# is allowed. On run 09 a delay cell at sample_data[35], 158 um from its
# driver, read +63 ps of setup on the estimate (edge 171 ps) and -43.1 ps
# once routed (edge 319 ps); both parts come to 67 ps there.
proc estimate_error {before cell} {
  lassign $before arrival slew
  set input [get_pins [$cell getName]/A]
  lassign [pin_late $input] arrival_now slew_now
  set slope [dict get $::eco_delay_slope [[$cell getMaster] getName]]
  set error [expr {max(0.0, $arrival - $arrival_now) + $slope * max(0.0, $slew - $slew_now)}]
  # A net driven by a port has no driver pin to read: its wire part is
  # left out and counted.
  set wire 0.0
  set driver [net_driver $input]
  if {$driver ne ""} {
    set wire [expr {max(0.0, $arrival_now - [lindex [pin_late $driver] 0])}]
  } else {
    incr ::eco_port_driven
  }
  expr {$error + 0.6 * ($wire + $slope * $slew_now)}
}
set eco_port_driven 0

# Driver of the net on one instance pin
proc pin_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

# Undo one delay cell: its load goes back on its input net.
proc remove_delay_cell {cell iterm} {
  set input  [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  $iterm disconnect
  $iterm connect $input
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}

# True when a path passes a slice pin, its clock path included
proc through_slice {path} {
  foreach pin [[$path path] pins] {
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# The pins of a path's data part, endpoint first. A path's pin list runs
# from the endpoint back through the launching register or slice pin and on
# along the clock tree to the clock port; it is cut at the first register
# or slice pin after the endpoint, which is kept.
proc data_pins {path} {
  set pins [[$path path] pins]
  set data [list [lindex $pins 0]]
  foreach pin [lrange $pins 1 end] {
    lappend data $pin
    if {[$pin is_top_level_port]} {
      break
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      break
    }
  }
  return $data
}

# True when a path's data part starts at an input port
proc from_port {path} {
  return [[lindex [data_pins $path] end] is_top_level_port]
}

# Input pins on the worst hold path to a pin, nearest first, up to three,
# leaving out the endpoint, slice pins and do-not-touch nets. When no delay
# cell at the endpoint keeps its setup, one at such a pin delays only the
# paths through it: on run 08 the result FIFO registers had hold from the
# slices' result_data under DR-7's 30 ps (9.2 ps at FF once routed) while
# the path from result_valid to the same pin had 42 ps of setup at SS.
proc branch_loads {pin corners} {
  # A path object lives only until the next path search, so the worst
  # corner is found first and its path searched again.
  set worst_corner ""
  set worst_slack inf
  foreach corner $corners {
    foreach path [find_timing_paths -to $pin -corner $corner -path_delay min] {
      if {[$path slack] < $worst_slack} {
        set worst_slack [$path slack]
        set worst_corner $corner
      }
    }
  }
  set loads {}
  if {$worst_corner eq ""} {
    return $loads
  }
  set worst [lindex [find_timing_paths -to $pin -corner $worst_corner -path_delay min] 0]
  foreach path_pin [lrange [data_pins $worst] 1 end] {
    if {[llength $loads] >= 3} {
      break
    }
    if {[$path_pin is_top_level_port] || ![$path_pin is_load]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $path_pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] || [[$iterm getNet] isDoNotTouch]} {
      continue
    }
    lappend loads [get_full_name $path_pin]
  }
  return $loads
}

# Endpoints below their margin at any loaded corner, worst first, each with
# its margin. Paths into or out of a slice get the slice margin, which
# holds the margin of DR-7 for flat timing. Paths from an input port get
# the port margin: on run 08 the whole-top route after the repair took at
# least 11.9 ps of hold from lrb_in[130], and six lrb_in paths to the first
# load-return stage ended at -1.9 ps at FF, which the 10 ps margin did not
# cover; their setup at SS keeps 145 to 157 ps. On run 10 the route took
# 42.3 ps from lrb_in[201] (+22.9 ps on the extraction, -19.4 ps after the
# route, the port buffer's net drawn with 12.2 fF instead of 23.0 fF), and
# its ten largest losses of hold, 26 to 42 ps, were all lrb_in first-stage
# registers, so the port margin is 50 ps.
proc hold_endpoints {margin slice_margin port_margin corners} {
  set worst {}
  foreach corner $corners {
    foreach path [find_timing_paths -corner $corner -path_delay min -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max [expr {max($margin, $slice_margin, $port_margin)}]] {
      set name [get_full_name [$path pin]]
      set slack [expr {[$path slack] * 1e12}]
      set wanted $margin
      if {[llength [get_ports -quiet $name]] == 0 && [through_slice $path]} {
        set wanted $slice_margin
      } elseif {[from_port $path]} {
        set wanted [expr {max($margin, $port_margin)}]
      }
      if {$slack >= $wanted} {
        continue
      }
      if {![dict exists $worst $name] || $slack - $wanted < [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list [expr {$slack - $wanted}] $wanted]
      }
    }
  }
  set sorted [lsort -real -index 1 [lmap {name entry} $worst { list $name [lindex $entry 0] [lindex $entry 1] }]]
  lmap entry $sorted { list [lindex $entry 0] [lindex $entry 2] }
}

# In shift the functional data pins are not timed for setup, so the
# repair there touches only the scan and reset pins.
proc repair_hold_at_loads {hold_margin slice_margin port_margin setup_margin max_cells prefix} {
  set corners $::eco_corners
  set inserted 0
  set conflicts {}
  set ports {}
  set skipped {}
  set failed {}
  set untouchable {}
  set on_branch 0
  set corrected 0
  set index 0

  foreach entry [hold_endpoints $hold_margin $slice_margin $port_margin $corners] {
    lassign $entry name margin
    if {[llength [get_ports -quiet $name]]} {
      lappend ports $name
      continue
    }
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$::eco_mode eq "shift" && [[$iterm getMTerm] getName] ni {SE SI RESETN SETN}} {
      lappend skipped $name
      continue
    }
    # The L1 return runs are do-not-touch (lrb_place.tcl) and get no delay
    # cell. On run 09 this repair read nine of their registers under the
    # 20 ps port margin at FF (return_data[109] at -6.2 ps), with the runs
    # that the first step had split read as bare pins (see eco_read.tcl),
    # and put a delay cell at each register's pin. Once routed, the block
    # return registers without a cell kept 58.4 ps of hold at FF and more,
    # and the cells took setup to -128.0 ps at SS.
    if {[[$iterm getNet] isDoNotTouch]} {
      lappend untouchable $name
      continue
    }
    for {set step 0} {$step < $max_cells} {incr step} {
      set hold [pin_slack $pin min $corners]
      if {$hold >= $margin} {
        break
      }
      set kept 0
      set loads [list $name]
      for {set candidate 0} {$candidate < [llength $loads]} {incr candidate} {
        set load [lindex $loads $candidate]
        set load_iterm [sta::sta_to_db_pin [get_pins $load]]
        if {[[$load_iterm getNet] isDoNotTouch]} {
          continue
        }
        lassign [$load_iterm getAvgXY] found x y
        set late [pin_late [get_pins $load]]
        foreach cell $::eco_delay_cells {
          incr index
          # The cell is known by the pin's new driver, not by its name: in a
          # kept module (the result FIFOs) the name gets the module's path.
          set before [pin_driver $load_iterm]
          insert_buffer -buffer_cell $cell -load_pins [list $load] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
          set delay [pin_driver $load_iterm]
          if {$delay eq "NULL" || $delay eq $before || [[$delay getMaster] getName] ne $cell} {
            lappend failed $load
            break
          }
          # A cell on a branch of the path delays every path through that
          # pin, so their worst setup is read.
          if {$load eq $name} {
            set setup [pin_slack $pin max $corners]
          } else {
            set setup [through_slack [get_pins $load] $corners]
          }
          set error [estimate_error $late $delay]
          if {$setup >= $setup_margin && $setup - $error < $setup_margin} {
            incr corrected
          }
          if {$setup - $error >= $setup_margin && [pin_slack $pin min $corners] > $hold} {
            set kept 1
            incr inserted
            if {$load ne $name} {
              incr on_branch
            }
            break
          }
          remove_delay_cell $delay $load_iterm
        }
        if {$kept} {
          break
        }
        # The branch pins are looked up only when no delay cell at the
        # endpoint itself was kept.
        if {$candidate == 0} {
          lappend loads {*}[branch_loads $pin $corners]
        }
      }
      if {!$kept} {
        lappend conflicts [format "%s hold %.1f ps setup %.1f ps" $name $hold [pin_slack $pin max $corners]]
        break
      }
    }
  }

  puts "ECO delay cells at loads: $inserted, $on_branch of them on a branch of the path"
  puts "ECO delay cell trials refused for the estimate's error and allowance: $corrected ($::eco_port_driven judged without the wire part, on nets driven by a port)"
  puts "ECO hold endpoints left under the margin (no cell kept setup and gained hold): [llength $conflicts]"
  foreach line $conflicts {
    puts "  $line"
  }
  if {[llength $failed]} {
    puts "ECO delay cells not inserted: [llength $failed] [lrange $failed 0 9]"
  }
  if {[llength $skipped]} {
    puts "ECO hold misses on data pins in shift, left to the functional round: [llength $skipped] [lrange $skipped 0 9]"
  }
  if {[llength $ports]} {
    puts "ECO hold misses at ports, not repaired: [llength $ports] [lrange $ports 0 9]"
  }
  if {[llength $untouchable]} {
    puts "ECO hold misses on do-not-touch nets, not repaired: [llength $untouchable] $untouchable"
  }
}
