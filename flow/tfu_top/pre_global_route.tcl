# ============================================================================
# pre_global_route.tcl : supplies, clock layers and clock rules
# ============================================================================

global_connect

# Clock layers
# The clock wires are estimated on M4 and M5 from the tree on
# (parasitics.tcl). Left free, the router put two thirds of them on M2 and
# M3, which have about twice the resistance, and the port register regions
# came up to 145 ps off the arrivals balanced at the tree.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Trunk and branch rule
# Every clock net that drives only buffers, gates and slice clock pins
# (trunk, tree levels, region branches and delay chains) is kept at double
# spacing, so that crosstalk does not move it. The width stays, so that
# its resistance is the estimate's.
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_branch]
if {$rule eq "NULL"} {
  create_ndr -name clock_branch -spacing {*2}
  set rule [$block findNonDefaultRule clock_branch]
}
set branches 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] \
      && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf && [llength [$net getITerms]] > 1} {
    $net setNonDefaultRule $rule
    incr branches
  }
}
puts "Clock nets at double spacing: $branches"
