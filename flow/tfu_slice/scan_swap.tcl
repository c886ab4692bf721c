# ============================================================================
# scan_swap.tcl : plain flops to mux-D scan flops
# ============================================================================

# scan_replace fails on this kit, so each DFFHQN or DFFLQN is rebuilt as its
# SDFH or SDFL twin under the same name. Flops with an asynchronous reset
# (the synchronisers) have no twin and stay as they are.
set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^DFF([HL])QN(x[0-9]+)} [$master getName] {SDF\1\2} twin]} {
    continue
  }
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL"} {
    utl::error FLW 921 "no scan twin $twin for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_en
  incr swapped
}

puts "Scan swap: $swapped flops"
