# ============================================================================
# pre_global_route.tcl : supplies of the tree and hold buffers
# ============================================================================

# Clock, hold and repair buffers added since placement come without supply
# connections, and the grid check of each stage must see them on the rails.
global_connect
