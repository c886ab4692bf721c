# ============================================================================
# geometry.tcl : die, slice and spine coordinates
# ============================================================================

# Two rows of four slices either side of a horizontal spine. The die is
#   width  = 2 x edge + 4 x slice width  + 3 x channel = 20 + 4 x 94  + 30 = 426 um
#   height = 2 x edge + 2 x slice height + spine       = 20 + 2 x 188 + 60 = 456 um
# for the planned 94 x 188 um slice, and follows the slice's LEF size.
# Slice origins snap to 0.432 um in x, a common multiple of the site width
# and the M5 track pitch, so the slice pins stay on track, and to rows in y.
# The column pitch is rounded down to that grid, since rounding each origin
# to the nearest step left two channels 0.31 um over their 10 um limit.

proc slice_size {} {
  set master [[ord::get_db] findMaster tfu_slice]
  if {$master eq "NULL"} {
    utl::error FLW 901 "tfu_slice has no LEF view"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc column_pitch {} {
  set width [lindex [slice_size] 0]
  return [expr {floor(($width + $::env(TOP_CHANNEL_UM)) / 0.432) * 0.432}]
}

proc column_x {column} {
  return [expr {[snap $::env(TOP_EDGE_UM) 0.432] + $column * [column_pitch]}]
}

proc die_size {} {
  lassign [slice_size] width height
  set edge    $::env(TOP_EDGE_UM)
  set spine   $::env(TOP_SPINE_UM)
  set die_width  [expr {[column_x 3] + $width + $edge}]
  set die_height [expr {[snap [expr {$edge + $height + $spine}] 0.27] + $height + $edge}]
  return [list [format %.3f $die_width] [format %.3f $die_height]]
}

# Lower-left corner and orientation of slice k: 0 to 3 in the north row (R0),
# 4 to 7 in the south row (MX), west to east in index order.
proc slice_place {index} {
  lassign [slice_size] width height
  set edge    $::env(TOP_EDGE_UM)
  set spine   $::env(TOP_SPINE_UM)
  set x [column_x [expr {$index % 4}]]
  if {$index < 4} {
    set y [snap [expr {$edge + $height + $spine}] 0.27]
    set orient R0
  } else {
    set y [snap $edge 0.27]
    set orient MX
  }
  return [list [format %.3f $x] [format %.3f $y] $orient]
}

# Lower and upper edge of the spine
proc spine_span {} {
  lassign [slice_size] width height
  lassign [slice_place 4] x south_y
  lassign [slice_place 0] x north_y
  return [list [format %.3f [expr {$south_y + $height}]] $north_y]
}
