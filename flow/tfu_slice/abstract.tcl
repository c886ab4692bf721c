# ============================================================================
# abstract.tcl : slice timing view of one corner, LEF and netlist
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# One corner a session. With several loaded, every view takes the slow
# clock-to-output and the fast view hides hold misses at the top.
set corner $::env(SLICE_VIEW_CORNER)
set views  $::env(SLICE_VIEWS)
switch $corner {
  slow    { set libraries $::env(SLOW_LIB_FILES) }
  fast    { set libraries $::env(FAST_LIB_FILES) }
  typical { set libraries [string map {_SS_ _TT_} $::env(SLOW_LIB_FILES)] }
}
foreach library $libraries {
  read_liberty $library
}

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The view is written from the flow's SDC with every test control free and
# without the driving cell, which would otherwise add about 25 ps to every
# arc. The derates are the top's to apply, so they are taken out here.
cd $::env(SLICE_ROOT)
set ::clock_tree_built 1
set no_driving_cell 1
read_sdc constraints/tfu_slice.sdc
unset_timing_derate

write_timing_model -library_name tfu_slice_$corner $views/tfu_slice_$corner.lib

# ============================================================================
# Clock insertion
# ============================================================================

# The top clocks each slice pin early by the mean arrival at the slice's
# registers, measured here on the extracted layout.
set insertion [mean_clock_arrival core_clk]
set record [open $views/tfu_slice_insertion_$corner.txt w]
puts $record [format "core_clk %s %.1f ps" $corner $insertion]
close $record
puts [format "Slice clock insertion at %s: %.1f ps" $corner $insertion]

# ============================================================================
# Abstract and netlist
# ============================================================================

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/tfu_slice.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/tfu_slice.v
}
