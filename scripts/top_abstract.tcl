# ============================================================================
# top_abstract.tcl : top timing view of one corner and LEF
# ============================================================================

# Run from the repository as
#   TOP_VIEW_CORNER=slow|fast|typical TOP_VIEWS=DIR openroad -no_init -exit scripts/top_abstract.tcl
# with TOP_VIEW_RESULTS, TOP_VIEW_SPEF and TOP_VIEW_SLICE_VIEWS for other
# build folders or parasitics.

set script [file normalize [info script]]
cd [file dirname [file dirname $script]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner      $::env(TOP_VIEW_CORNER)
set views       $::env(TOP_VIEWS)
set results     [setting TOP_VIEW_RESULTS build/flow_top/results/asap7/tfu_top/base]
set spef        [setting TOP_VIEW_SPEF $results/6_final.spef]
set slice_views [setting TOP_VIEW_SLICE_VIEWS build/flow_slice/views]
set platform    $::env(FLOW_HOME)/platforms/asap7

# ============================================================================
# Libraries of one corner
# ============================================================================

# One corner a session. With several loaded, every view takes the slow
# clock-to-output and the fast view hides hold misses at the chip level.
switch $corner {
  slow    { set process SS }
  fast    { set process FF }
  typical { set process TT }
  default {
    puts "ERROR: unknown corner $corner"
    exit 1
  }
}

foreach vt {R L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_2*.lib*]
    if {![llength $found]} {
      puts "ERROR: no $group ${vt}VT library at $process"
      exit 1
    }
    read_liberty [lindex [lsort $found] 0]
  }
}
read_liberty $slice_views/tfu_slice_$corner.lib

# ============================================================================
# Final layout
# ============================================================================

read_db   $results/6_final.odb
read_spef $spef

# The top's SDC sets its driving cell unconditionally, and the model would
# count that cell into every input arc (about 25 ps). The command is made a
# no-op for this session only. The derates are the chip's to apply.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/tfu_top.sdc
unset_timing_derate

write_timing_model -library_name tfu_top_$corner $views/tfu_top_$corner.lib

# ============================================================================
# Clock insertion
# ============================================================================

# The port budgets count from the mean arrival at the registers, so a parent
# clocks each clock pin early by this much, measured as the slice's is.
set record [open $views/tfu_top_insertion_$corner.txt w]
foreach clock {core_clk apb_clk} {
  set insertion [mean_clock_arrival $clock]
  puts $record [format "%s %s %.1f ps" $clock $corner $insertion]
  puts [format "Top clock insertion of %s at %s: %.1f ps" $clock $corner $insertion]
}
close $record

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/tfu_top.lef
}
