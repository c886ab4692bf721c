# ============================================================================
# scan_stitch.tcl : top scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Clock port that reaches a register, through clock gates and repeaters
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      utl::error FLW 910 "no clock source for [$inst getName]"
    }
    set gate [$driver getInst]
    if {[regexp {^ICG} [[$gate getMaster] getName]]} {
      set net [[$gate findITerm CLK] getNet]
    } elseif {[is_repeater $gate]} {
      set net [[$gate findITerm A] getNet]
    } else {
      utl::error FLW 911 "clock of [$inst getName] comes from [$gate getName]"
    }
  }
}

# Net behind the input buffer of a scan input, made if the port has none
proc scan_input_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# Move a scan output, or its output buffer, from the RTL's tie to a net
proc drive_scan_output {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  set driver [expr {$old eq "NULL" ? "" : [driver_of $old]}]
  if {$driver ne "" && [is_repeater [$driver getInst]]} {
    set sink [[$driver getInst] findITerm A]
    set old [$sink getNet]
    $sink connect $net
  } else {
    $bterm connect $net
  }
  if {$old eq "NULL"} {
    return
  }
  set tie [driver_of $old]
  if {$tie ne "" && [regexp {^TIE} [[[$tie getInst] getMaster] getName]] &&
      [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $old
  }
}

# ----------------------------------------------------------------------------
# Registers by domain, in serpentine order over 20 um columns
# ----------------------------------------------------------------------------

set column_width [ord::microns_to_dbu 20]
set core_registers {}
set apb_registers  {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {$x / $column_width}]
  set key [expr {$column % 2 ? -$y : $y}]
  switch [clock_root $inst] {
    clk  { lappend core_registers [list $column $key $inst] }
    pclk { lappend apb_registers  [list $column $key $inst] }
    default { utl::error FLW 912 "[$inst getName] is clocked by neither clk nor pclk" }
  }
}

proc serpentine {registers} {
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $registers]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# ----------------------------------------------------------------------------
# Chains 32 to 35 share the core registers, chain 36 holds the APB registers
# ----------------------------------------------------------------------------

set core_order [serpentine $core_registers]
set chains {}
set length [expr {([llength $core_order] + 3) / 4}]
for {set chain 0} {$chain < 4} {incr chain} {
  lappend chains [expr {32 + $chain}] [lrange $core_order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
lappend chains 36 [serpentine $apb_registers]

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach {chain registers} $chains {
  set previous [scan_input_net "scan_in\[$chain\]"]
  foreach inst $registers {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  drive_scan_output "scan_out\[$chain\]" $previous

  puts $report "chain $chain length [llength $registers]"
  foreach inst $registers {
    puts $report "  [$inst getName]"
  }
  utl::info FLW 913 "scan chain $chain: [llength $registers] registers"
}
close $report
