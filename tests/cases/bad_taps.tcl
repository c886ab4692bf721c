# ============================================================================
# bad_taps.tcl : a placed top with its spine's taps removed
# ============================================================================

# Bad input for the well tap item of scripts/check_floorplan.tcl, which must
# fail on it. Writes $BAD_TAPS_ODB (default /tmp/bad_taps.odb):
#   openroad -exit -no_init tests/cases/bad_taps.tcl
#   CHECK_LEVEL=top CHECK_ODB=/tmp/bad_taps.odb CHECK_CONFIG=flow/tfu_top/config.mk \
#     openroad -exit -no_init scripts/check_floorplan.tcl
read_db build/flow_top/results/asap7/tfu_top/base/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set n 0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set x [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set y [expr {[[$inst getBBox] yMin] / double($dbu)}]
    if {$y > 220 && $y < 260 && $x > 100 && $x < 360} { odb::dbInst_destroy $inst; incr n }
  }
}
puts "removed $n taps"
write_db [expr {[info exists ::env(BAD_TAPS_ODB)] ? $::env(BAD_TAPS_ODB) : "/tmp/bad_taps.odb"}]
