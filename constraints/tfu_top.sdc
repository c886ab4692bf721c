# ============================================================================
# tfu_top.sdc : clocks, port budgets and crossings of the top
# ============================================================================

# Times in ps, loads in fF. A mode file sets ::tfu_mode and its case analysis
# first. Read alone, as the flow does, the file times the functional clocks
# with test_mode and scan_en left free, so that shift paths get hold repair.
if {![info exists ::tfu_mode]} {
  set ::tfu_mode flow
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$::tfu_mode eq "shift"} {
  set core_period 10000
  set apb_period  10000
} else {
  set core_period 943
  set apb_period  5000
}

create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk  -period $apb_period  [get_ports pclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

# Every port gets 3.0 ns in shift. Read by the flow, the scan ports get 30% of
# their clock's period, the share that shift gives them.
if {$::tfu_mode eq "shift"} {
  array set budget {req 3000 res 3000 l1 3000 lrb 3000 apb 3000 scan 3000}
} else {
  array set budget {req 380  res 420  l1 470  lrb 500  apb 2500 scan 283}
}
set apb_scan_budget [expr {$::tfu_mode eq "shift" ? 3000 : 1500}]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set apb_reference  [at_mean_arrival apb_clk]

# ----------------------------------------------------------------------------
# Shader core interface (core_clk)
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_reference -max $budget(req) [get_ports {req_valid req_data[*]}]
set_input_delay  {*}$core_reference -min 0            [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core_reference -max $budget(req) [get_ports req_ready]
set_output_delay {*}$core_reference -min 0            [get_ports req_ready]

set_input_delay  {*}$core_reference -max $budget(res) [get_ports res_ready]
set_input_delay  {*}$core_reference -min 0            [get_ports res_ready]
set_output_delay {*}$core_reference -max $budget(res) [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_reference -min 0            [get_ports {res_valid res_data[*]}]

# ----------------------------------------------------------------------------
# Texture L1 interface (core_clk)
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_reference -max $budget(l1) [get_ports {l1_credit l1_ret_*}]
set_input_delay  {*}$core_reference -min 0           [get_ports {l1_credit l1_ret_*}]
set_output_delay {*}$core_reference -max $budget(l1) [get_ports l1_req_*]
set_output_delay {*}$core_reference -min 0           [get_ports l1_req_*]

# ----------------------------------------------------------------------------
# Load-return bus (core_clk)
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_reference -max $budget(lrb) [get_ports {lrb_in[*]}]
set_input_delay  {*}$core_reference -min 0            [get_ports {lrb_in[*]}]
set_output_delay {*}$core_reference -max $budget(lrb) [get_ports {lrb_out[*]}]
set_output_delay {*}$core_reference -min 0            [get_ports {lrb_out[*]}]

# ----------------------------------------------------------------------------
# APB interface (apb_clk)
# ----------------------------------------------------------------------------

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  {*}$apb_reference -max $budget(apb) $apb_inputs
set_input_delay  {*}$apb_reference -min 0            $apb_inputs
set_output_delay {*}$apb_reference -max $budget(apb) [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_reference -min 0            [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# ----------------------------------------------------------------------------
# Slice outputs
# ----------------------------------------------------------------------------

# The slices' 16-entry tag arrays use slots 0 to 15, and each slice ties the
# top bit of fetch_slot low. Its timing view has no arc from a tie, so the
# bit is held at 0 here, and the fetch queue registers it feeds are constant
# rather than unconstrained.
set_case_analysis 0 [get_pins {u_slice_*/fetch_slot[4]}]

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

if {$::tfu_mode in {func mbist}} {
  # Scan data is don't care while scan_en is held at 0, and the specification
  # gives the scan ports no budget in these modes. One core period bounds
  # their paths so that none is left untimed, and hold has no meaning here.
  set_max_delay 943 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_max_delay 943 -ignore_clock_latency -to [get_ports {scan_out[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]
} else {
  # Chains 0 to 35 are clocked by core_clk and chain 36 by apb_clk.
  set scan_core_inputs  {}
  set scan_core_outputs {}
  for {set chain 0} {$chain < 36} {incr chain} {
    lappend scan_core_inputs  [get_ports "scan_in\[$chain\]"]
    lappend scan_core_outputs [get_ports "scan_out\[$chain\]"]
  }
  set_input_delay  {*}$core_reference -max $budget(scan) $scan_core_inputs
  set_input_delay  {*}$core_reference -min 0             $scan_core_inputs
  set_output_delay {*}$core_reference -max $budget(scan) $scan_core_outputs
  set_output_delay {*}$core_reference -min 0             $scan_core_outputs

  set_input_delay  {*}$apb_reference -max $apb_scan_budget [get_ports {scan_in[36]}]
  set_input_delay  {*}$apb_reference -min 0                [get_ports {scan_in[36]}]
  set_output_delay {*}$apb_reference -max $apb_scan_budget [get_ports {scan_out[36]}]
  set_output_delay {*}$apb_reference -min 0                [get_ports {scan_out[36]}]
}

# In shift the tester drives scan_en and test_mode with the core clock. Read
# by the flow they stay unclocked: both are static in functional use, and the
# shift paths that need hold repair run from register to register.
if {$::tfu_mode eq "shift"} {
  set_input_delay {*}$core_reference -max $budget(scan) [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_reference -min 0             [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

if {$::tfu_mode eq "shift"} {
  # In shift the reset pins drive the domains through the synchroniser
  # bypass, so the tester times them with the core clock like scan_en.
  set_input_delay {*}$core_reference -max 3000 [get_ports {rst_n presetn}]
  set_input_delay {*}$core_reference -min 0    [get_ports {rst_n presetn}]
} else {
  # Both resets assert asynchronously and are released through two-flop
  # synchronisers, so only a bound of one core period applies, and no hold.
  set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n presetn}]
  set_false_path -hold -from [get_ports {rst_n presetn}]
}

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Each crossing between their registers is a
# toggle taken by a two-flop synchroniser, or held data that is captured on
# the synchronised toggle and stays unchanged meanwhile. One core period bounds
# the skew between the held data and its toggle, and hold has no meaning
# between unrelated clocks. Test inputs that the tester drives with the core
# clock stay timed against both clocks, as shift runs them in phase.
set_max_delay 943 -ignore_clock_latency -from [all_registers -clock apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [all_registers -clock apb_clk] -to [get_clocks core_clk]
set_max_delay 943 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks apb_clk]
