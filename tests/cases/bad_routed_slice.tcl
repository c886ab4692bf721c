# ============================================================================
# bad_routed_slice.tcl : a routed slice with two layout faults
# ============================================================================

# Bad input for scripts/check_floorplan.tcl on a routed database, whose
# routing_layers and keepout items must fail on it. Writes $BAD_ROUTED_ODB
# (default /tmp/bad_routed_slice.odb) from $BAD_ROUTED_SOURCE (default the
# slice's final layout).
set source build/flow_slice/results/asap7/tfu_slice/eco/6_final.odb
if {[info exists ::env(BAD_ROUTED_SOURCE)]} {
  set source $::env(BAD_ROUTED_SOURCE)
}
read_db $source
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# a signal wire on M7, one layer above the slice's top routing layer
set net [odb::dbNet_create $block bad_m7_net]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M7] ROUTED
set core [$block getCoreArea]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
$encoder addPoint [$core xMin] $y
$encoder addPoint [expr {[$core xMin] + 10000}] $y
$encoder end
puts "routed [$net getName] on M7"

# a buffer that an ECO placed beside an SRAM, inside its keep-out
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match BUFx* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMax] + 100}] [$box yMin]
    puts "moved [$inst getName] to the east edge of the first macro"
    break
  }
}

write_db [expr {[info exists ::env(BAD_ROUTED_ODB)] ? $::env(BAD_ROUTED_ODB) : "/tmp/bad_routed_slice.odb"}]
