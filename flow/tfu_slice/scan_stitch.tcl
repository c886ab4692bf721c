# ============================================================================
# scan_stitch.tcl : scan chains by location after global placement
# ============================================================================

set db     [ord::get_db]
set block  [ord::get_db_block]
set chains $::env(SLICE_SCAN_CHAINS)

# ============================================================================
# Scan flops by place
# ============================================================================

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x[0-9]+_ASAP7_75t_(\w+)$} $master -> vt]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {[llength $flops] < $chains} {
  utl::error FLW 931 "found [llength $flops] scan flops for $chains chains"
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

# port buffers for the chain ends, in the flops' own Vt
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$vt]

# ============================================================================
# Chains
# ============================================================================

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# Scan chains of tfu_slice, one flop a line from scan_in to scan_out."
puts $listing "# Each flop feeds the next SI from QN, so the data inverts at every stage."
puts $listing "# chain position instance"

for {set chain 0} {$chain < $chains} {incr chain} {

  # chain j takes the j-th quarter of the flops from the west
  set first [expr {$chain * $total / $chains}]
  set last  [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $flops $first $last]

  # north along the strip's west half, back south along its east half
  set half  [expr {[llength $strip] / 2}]
  set order [concat \
    [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

  # scan input, after its port buffer if the flow placed one
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$in_port getNet]
  set net $port_net
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUFx* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
    }
  }
  if {$net eq $port_net} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    set box [$in_port getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }

  set position 0
  foreach entry $order {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    puts $listing "$chain $position [$flop getName]"
    incr position
  }

  # The RTL ties the scan output low, straight or through the port buffer.
  # The last flop takes the tie cell's place.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$out_port getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    utl::error FLW 932 "scan_out\[$chain\] has no driver"
  }
  set driver_inst [$driver getInst]
  if {[string match BUFx* [[$driver_inst getMaster] getName]]} {
    set stage_input [$driver_inst findITerm A]
    set tie_iterm NULL
    foreach iterm [[$stage_input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie_iterm $iterm
      }
    }
    $stage_input disconnect
    $stage_input connect $net
  } else {
    set tie_iterm $driver
    $driver disconnect
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [$out_port getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }

  # the tie cell, once nothing reads it
  if {$tie_iterm ne "NULL" && [string match TIE* [[[$tie_iterm getInst] getMaster] getName]]} {
    set tie_net [$tie_iterm getNet]
    if {$tie_net eq "NULL"} {
      odb::dbInst_destroy [$tie_iterm getInst]
    } elseif {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [$tie_iterm getInst]
      odb::dbNet_destroy $tie_net
    }
  }

  puts [format "Scan chain %d: %d flops" $chain [llength $order]]
}

close $listing

# the chain buffers and the cells that placement added need their supplies
global_connect
