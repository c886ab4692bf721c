# ============================================================================
# pre_cts.tcl : SRAM clock gates held out of the tree
# ============================================================================

# The tree builder puts every clock gate on its macro tree and clocks the
# SRAMs with the registers, where their 50 ps hold would take buffers on
# most of their 264 inputs. The gate in front of each SRAM is therefore
# taken off the clock here, and post_cts.tcl hangs it on the register tree
# at a point early enough for the hold.
set db    [ord::get_db]
set block [ord::get_db_block]

# An ICGx1 gives the macro's 25 fF clock pin about 290 ps of slew at SS,
# and the tree builder does not buffer a net with one sink.
set gate_master [$db findMaster ICGx5_ASAP7_75t_L]

set gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_net [[$inst findITerm clk] getNet]
  set gate NULL
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "NULL"} {
    utl::error FLW 941 "no clock gate drives [$inst getName]/clk"
  }
  if {[llength [$clock_net getITerms]] != 2} {
    utl::error FLW 942 "the gate of [$inst getName] drives more than the SRAM"
  }
  $gate swapMaster $gate_master
  [$gate findITerm CLK] disconnect
  puts "SRAM clock gate [$gate getName] held out of the tree"
  incr gates
}

if {$gates != 4} {
  utl::error FLW 943 "expected four SRAM clock gates, found $gates"
}
