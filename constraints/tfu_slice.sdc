# ============================================================================
# tfu_slice.sdc : timing constraints of the hardened slice
# ============================================================================

# The mode files set sdc_mode before sourcing this file. The flow leaves it
# unset, so scan_en, test_mode and bist_active stay free and one database
# closes all three modes.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# ============================================================================
# Clock
# ============================================================================

if {$sdc_mode eq "shift"} {
  set clock_period 10000
} else {
  set clock_period 943
}

create_clock -name core_clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ============================================================================
# Mode
# ============================================================================

switch $sdc_mode {
  func {
    # scan test off in functional operation
    set_case_analysis 0 [get_ports test_mode]
    # no shift in functional operation
    set_case_analysis 0 [get_ports scan_en]
    # SRAM test mux on the functional path
    set_case_analysis 0 [get_ports bist_active]
  }
  mbist {
    # scan test off during an MBIST run
    set_case_analysis 0 [get_ports test_mode]
    # no shift during an MBIST run
    set_case_analysis 0 [get_ports scan_en]
    # SRAM test mux on the broadcast from the MBIST controller
    set_case_analysis 1 [get_ports bist_active]
  }
  shift {
    # Scan test mode. scan_en stays free, so shift and capture are both timed.
    set_case_analysis 1 [get_ports test_mode]
  }
}

# ============================================================================
# Ports
# ============================================================================

set input_ports  [all_inputs -no_clocks]
set output_ports [all_outputs]

# The timing views are written with no_driving_cell set, because the driver
# would otherwise be counted into every arc of the view.
if {![info exists no_driving_cell]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 $output_ports

# Every port meets a top register across the spine. The longest such run is
# the return register at the spine centre to the far pin of an end slice,
# about 190 um: 55 ps clock-to-output, 135 ps of buffered M5 and M6 at
# 0.7 ps/um, 30 ps for the eightfold fanout and 30 ps for one mux level at
# the top's register, with 100 ps left for its placement. The same 350 ps
# serves each direction. In shift the top's own 3.0 ns scan budget comes on
# top of that run.
if {$sdc_mode eq "shift"} {
  set port_budget 3350
} else {
  set port_budget 350
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set_input_delay  {*}$outside -max $port_budget $input_ports
set_input_delay  {*}$outside -min 0            $input_ports
set_output_delay {*}$outside -max $port_budget $output_ports
set_output_delay {*}$outside -min 0            $output_ports
