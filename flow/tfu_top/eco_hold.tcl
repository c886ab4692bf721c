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

# Endpoints below their margin at any loaded corner, worst first, each with
# its margin. Paths into or out of a slice get the slice margin, which
# holds the margin of DR-7 for flat timing.
proc hold_endpoints {margin slice_margin corners} {
  set worst {}
  foreach corner $corners {
    foreach path [find_timing_paths -corner $corner -path_delay min -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max [expr {max($margin, $slice_margin)}]] {
      set name [get_full_name [$path pin]]
      set slack [expr {[$path slack] * 1e12}]
      set wanted $margin
      if {[llength [get_ports -quiet $name]] == 0 && [through_slice $path]} {
        set wanted $slice_margin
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
proc repair_hold_at_loads {hold_margin slice_margin setup_margin max_cells prefix} {
  set corners $::eco_corners
  set inserted 0
  set conflicts {}
  set ports {}
  set skipped {}
  set failed {}
  set index 0

  foreach entry [hold_endpoints $hold_margin $slice_margin $corners] {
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
    for {set step 0} {$step < $max_cells} {incr step} {
      set hold [pin_slack $pin min $corners]
      if {$hold >= $margin} {
        break
      }
      lassign [$iterm getAvgXY] found x y
      set kept 0
      foreach cell $::eco_delay_cells {
        incr index
        insert_buffer -buffer_cell $cell -load_pins [list $name] \
          -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
          -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
        set delay [pin_driver $iterm]
        if {$delay eq "NULL" || ![string match ${prefix}_* [$delay getName]]} {
          lappend failed $name
          break
        }
        if {[pin_slack $pin max $corners] >= $setup_margin && [pin_slack $pin min $corners] > $hold} {
          set kept 1
          incr inserted
          break
        }
        remove_delay_cell $delay $iterm
      }
      if {!$kept} {
        lappend conflicts [format "%s hold %.1f ps setup %.1f ps" $name $hold [pin_slack $pin max $corners]]
        break
      }
    }
  }

  puts "ECO delay cells at loads: $inserted"
  puts "ECO hold endpoints left under the margin (no cell kept setup and gained hold): [llength $conflicts]"
  foreach line [lrange $conflicts 0 19] {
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
}
