# ============================================================================
# port_registers.tcl : registers on the top's port paths
# ============================================================================

# Registers of the clock on paths from its input ports and to its output
# ports, scan ports included, found through the logic between them. The
# reset synchronisers count too: in shift mode test_mode passes the resets
# straight to their reset pins, whose removal check is then a port path
# (-5.7 ps at FF on run 05 with the synchronisers 66 ps late on the tree).
proc sequential {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]}]
}

proc port_registers {clock} {
  set block [ord::get_db_block]
  set names [dict create]
  set seen  [dict create]
  set nets  {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni {clk pclk scan_en test_mode} && [$bterm getNet] ne "NULL"} {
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
