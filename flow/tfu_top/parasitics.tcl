# ============================================================================
# parasitics.tcl : wire estimates with the clock on M4 and M5
# ============================================================================

# The router keeps clock nets on M4 and above (pre_global_route.tcl), and
# the short leaves mostly on M4 and M5.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M4 M5}
