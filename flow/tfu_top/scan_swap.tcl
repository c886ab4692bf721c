# ============================================================================
# scan_swap.tcl : mux-D scan flops in place of the top's flops
# ============================================================================

# Yosys maps plain flops to DFFHQNx1 to x3, and each has an SDFH twin of the
# same drive and QN output. The synchronisers map to DFFASRHQNx1, which has no
# scan twin, and stay out of the chains. SI loops back to QN until the chains
# are stitched after global placement.
# odb refuses swapMaster between masters with different pin counts, so each
# flop is made again under its own name.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set name   [$inst getName]
  set clock  [[$inst findITerm CLK] getNet]
  set data   [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D]   connect $data
  [$scan findITerm QN]  connect $output
  [$scan findITerm SE]  connect $scan_enable
  [$scan findITerm SI]  connect $output
  incr swapped
}
utl::info FLW 905 "$swapped flops swapped to SDFH scan flops"
