# ============================================================================
# check_place.tcl : constraints and supplies of the placed slice
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLICE_CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set mode  $::env(SLICE_CHECK_MODE)
set block [ord::get_db_block]

# ============================================================================
# Constraints
# ============================================================================

# The CI script reads the lines between the markers for names that match
# nothing. The mode files source the common SDC from the project root.
cd $::env(SLICE_ROOT)
puts "SDC READ BEGIN $mode"
if {$mode eq "flow"} {
  read_sdc constraints/tfu_slice.sdc
} else {
  read_sdc constraints/tfu_slice_$mode.sdc
}
puts "SDC READ END $mode"

estimate_parasitics -placement

puts "CHECK SETUP BEGIN $mode"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay \
  -loops -generated_clocks
puts "CHECK SETUP END $mode"

# ============================================================================
# Supplies
# ============================================================================

# Every supply pin of every instance must sit on a net of its own kind.
# This runs before anything below moves the cells.
if {$mode eq "flow"} {
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    puts "FAIL supplies: [llength $loose] supply pins unconnected, first [lindex $loose 0]"
  } else {
    puts "PASS supplies: every supply pin on its net"
  }

  # Global placement leaves cells off the rows, so a copy in memory is
  # legalized before the grid's connectivity is checked.
  detailed_placement
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      puts "FAIL grid: $net: $message"
    } else {
      puts "PASS grid: $net connects every instance"
    }
  }
}
