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
# arc.
cd $::env(SLICE_ROOT)
set ::clock_tree_built 1
set no_driving_cell 1
read_sdc constraints/tfu_slice.sdc
set data_inputs [all_inputs -no_clocks]

# ============================================================================
# Input checks against slew
# ============================================================================

# write_timing_model drops the derates and writes each setup and hold check
# as a scalar at ideal data and clock edges. Each check is therefore rebuilt
# as a table over both slews, from the derated slack at its pin. The arcs
# stay without derate, as the top applies its own to arcs but not to checks.

# Slack less the pin's arrival, which leaves out the derated latency of the
# input delay's reference register. A check is the written value less the
# change in this margin.
proc input_margins {ports} {
  set margins [dict create]
  foreach port $ports {
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      dict set margins [list [get_name $port] max $edge] \
        [expr {[get_property $pin slack_max_$edge] + [get_property $pin arrival_max_$edge]}]
      dict set margins [list [get_name $port] min $edge] \
        [expr {[get_property $pin slack_min_$edge] - [get_property $pin arrival_min_$edge]}]
    }
  }
  return $margins
}

set slews       {5 10 20 40 80 160 320 640}
set clock_slews {5 20 40 80}
set derated [dict create]
foreach slew $slews {
  set_input_transition $slew $data_inputs
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports clk]
    dict for {key margin} [input_margins $data_inputs] {
      dict lappend derated $key $margin
    }
  }
}

unset_timing_derate
set_input_transition 0 [concat $data_inputs [get_ports clk]]
set nominal [input_margins $data_inputs]

# ============================================================================
# Early clock-to-output
# ============================================================================

# The model keeps only the latest path to each output, and the top reads a
# single arc for setup and hold. The fast view serves hold, so its arcs are
# moved to the earliest path, which setup at FF then reads as well.
set earlier [dict create]
if {$corner eq "fast"} {
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      set arrivals {}
      foreach side {max min} {
        set end [find_timing_paths -path_delay $side -${edge}_to $port]
        if {$end ne ""} {
          lappend arrivals [get_property [lindex [get_property $end points] end] arrival]
        }
      }
      if {[llength $arrivals] != 2} continue
      lassign $arrivals late_arrival early_arrival
      dict set earlier [list [get_name $port] $edge] [expr {$late_arrival - $early_arrival}]
    }
  }
}

# ============================================================================
# Timing view
# ============================================================================

set model $views/tfu_slice_${corner}_model.lib
write_timing_model -library_name tfu_slice_$corner $model

# The input pins get the platform's 320 ps limit, so that the top's slew
# check and repair see them at all; run 06 drove the far slices' return
# pins with up to 1,099 ps. The cost of a slower edge inside the slice is
# in the check tables above (about 25 ps at SS at 80 ps, about 80 ps at
# 460 ps), so the limit need not be tighter.
set input_slew_limit 320

set input_names [dict create]
foreach port $data_inputs {
  dict set input_names [get_name $port] 1
}
set source [open $model]
set lines [split [string trimright [read $source] \n] \n]
close $source
set output [open $views/tfu_slice_$corner.lib w]
set pin ""
set check ""
set table ""
foreach line $lines {
  if {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
    puts $output "  lu_table_template(constraint_slew) \{"
    puts $output "    variable_1 : constrained_pin_transition;"
    puts $output "    variable_2 : related_pin_transition;"
    puts $output "    index_1(\"[join $slews {, }]\");"
    puts $output "    index_2(\"[join $clock_slews {, }]\");"
    puts $output "  \}"
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> type]} {
    set check [expr {$type eq "setup" ? "max" : "min"}]
  } elseif {[regexp {timing_type : rising_edge;} $line]} {
    set check arc
  } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge]} {
    set table constraint
    set line "${indent}${edge}_constraint(constraint_slew) \{"
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    set table delay
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    set table slew
  } elseif {[regexp {^(\s*)values\("([^"]+)"\);} $line -> indent values]} {
    set key [list $pin $check $edge]
    if {$table eq "constraint"} {
      if {![dict exists $derated $key]} {
        error "no slack at [join $key { }] for the view's check"
      }
      set offset [expr {$values + [dict get $nominal $key]}]
      set rows {}
      set row {}
      foreach margin [dict get $derated $key] {
        lappend row [format %.5f [expr {$offset - $margin}]]
        if {[llength $row] == [llength $clock_slews]} {
          lappend rows "\"[join $row {, }]\""
          set row {}
        }
      }
      set line "${indent}values([join $rows {, }]);"
    } elseif {$table eq "delay" && $check eq "arc" && $corner eq "fast"} {
      if {![dict exists $earlier [list $pin $edge]]} {
        error "no early path to $pin ($edge) for the view's arc"
      }
      set shift [dict get $earlier [list $pin $edge]]
      set values [lmap value [split $values ,] {format %.5f [expr {$value - $shift}]}]
      set line "${indent}values(\"[join $values {,}]\");"
    }
  }
  puts $output $line
  if {[regexp {^(\s*)direction : input;} $line -> indent] && [dict exists $input_names $pin]} {
    puts $output "${indent}max_transition : $input_slew_limit;"
  }
}
close $output
file delete $model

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
