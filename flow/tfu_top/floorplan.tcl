# ============================================================================
# floorplan.tcl : die and core area from the slice size
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# Core inset 1.08 um: 20 sites and 4 rows
lassign [die_size] die_width die_height
set ::env(DIE_AREA)  "0 0 $die_width $die_height"
set ::env(CORE_AREA) "1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]"
utl::info FLW 902 "die $die_width x $die_height um from a slice of [join [slice_size] { x }] um"
