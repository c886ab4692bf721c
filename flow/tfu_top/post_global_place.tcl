# ============================================================================
# post_global_place.tcl : scan chains, then the load-return columns released
# ============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]

set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [regexp {^SDFH} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 909 "$released load-return registers released for detailed placement"
