# ============================================================================
# render_routed.tcl : picture of a routed level (slice or top)
# ============================================================================

read_db $::env(RENDER_ODB)

# Supply straps would cover the signal wires, so only those are shown.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Layers/M1" visible false

# Only an image with an explicit area is written in a session without a
# display.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -resolution 0.4 $::env(RENDER_PNG)
exit
