# ============================================================================
# macros.tcl : the eight slices around the spine
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tfu_slice"} {
    continue
  }
  if {![regexp {u_slice_(\d)$} [$inst getName] -> index]} {
    utl::error FLW 903 "slice instance [$inst getName] has no lane index"
  }
  lassign [slice_place $index] x y orient
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {[ord::microns_to_dbu $x] - [$box xMin]}] [expr {[ord::microns_to_dbu $y] - [$box yMin]}]
  $inst setPlacementStatus LOCKED
  incr placed
}
if {$placed != 8} {
  utl::error FLW 904 "found $placed slices, expected 8"
}
