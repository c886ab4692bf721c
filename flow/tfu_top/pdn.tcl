# ============================================================================
# pdn.tcl : bump-fed grid from M1 to M9
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

lassign [die_size] die_width die_height
lassign [spine_span] spine_low spine_high
set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cells: rails, M5 straps, M6 bands and pieces
# ----------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 pairs every 2.7 um, near the 2.976 um of the platform's block grid.
# Across the spine they alone carry the rows' current to the M6 bands, up to
# 28 um away.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3

# Across the spine M6 only in narrow bands, so the 512 load-return wires keep
# every M6 track from end to end between them: one pair 2 um inside each edge
# of the spine, and one in the middle of the north and south edge strips. An
# offset places the centre of a pair's first strap.
set band_width   0.544
set band_spacing 0.4
set band_pair    [expr {2 * $band_width + $band_spacing}]
set edge_middle  [expr {($::env(TOP_EDGE_UM) - $band_pair) / 2.0}]
foreach band_y [list $edge_middle [expr {$spine_low + 2.0}] \
    [expr {$spine_high - 2.0 - $band_pair}] [expr {$die_height - $edge_middle - $band_pair}]] {
  add_pdn_stripe -grid top -layer M6 -width $band_width -spacing $band_spacing \
    -pitch $die_height -offset [format %.3f [expr {$band_y - $core_y}]] -number_of_straps 1
}

# M6 pieces in the channels and edge strips
# Stripes across each slice row at the M7 pitch are cut by the slices into
# one short piece per channel and edge strip. Without them the rows there
# reach M7 only along the M5 straps, from the bands up to 200 um away.
set piece_width   0.288
set piece_spacing 0.4
set piece_pitch   10.8
set slice_height  [lindex [slice_size] 1]
set pieces [expr {int(($slice_height - $piece_pitch / 2) / $piece_pitch) + 1}]
foreach slice {4 0} {
  set row_y [lindex [slice_place $slice] 1]
  add_pdn_stripe -grid top -layer M6 -width $piece_width -spacing $piece_spacing \
    -pitch $piece_pitch -offset [format %.3f [expr {$row_y + $piece_pitch / 2 - $core_y}]] \
    -number_of_straps $pieces
}

# ----------------------------------------------------------------------------
# Upper grid: M7 over everything, M8, and M9 under and between the bumps
# ----------------------------------------------------------------------------

# M8 and M9 carry no signals, so they are as dense as their spacing rules
# allow. M8 pairs every 5.4 um keep the 1.0 um that straps of 1.6 um need.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.1   -pitch 5.4  -offset 2.0

# Bumps stand at a 50 um pitch, centred on the die. Each bump column gets a
# VDD and a VSS M9 strap 6 um apart, both under its 16 um pad, so a bump of
# either net is fed by the strap of its own net. Three more pairs between
# the columns lie outside the pads.
set columns [expr {int($die_width / 50)}]
set first_column [expr {($die_width - ($columns - 1) * 50) / 2.0}]
set m9_pitch 12.5
set m9_offset [expr {fmod($first_column - 3.0 - $core_x, $m9_pitch)}]
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 4.0 -pitch $m9_pitch \
  -offset [format %.3f $m9_offset]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices: M7 joins their M6 supply straps
# ----------------------------------------------------------------------------

# Over the pins only, since a grid over the outline also joins the pieces that
# reach into a slice's edge, on top of the vias of the grid above.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tfu_slice -halo {0 0 0 0} \
  -grid_over_pg_pins
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
