# ============================================================================
# write_grid_def.tcl : floorplan DEF for the bump sources
# ============================================================================

read_db $::env(TOP_GRID_ODB)
write_def $::env(TOP_GRID_DEF)
