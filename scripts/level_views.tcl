# ============================================================================
# level_views.tcl : netlist and placement parasitics of a level
# ============================================================================

# Run as VIEW_ODB=level.odb VIEW_NETLIST=level.v [VIEW_SPEF=level.spef]
# openroad -exit -no_init scripts/level_views.tcl

foreach name {VIEW_ODB VIEW_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
if {![file readable $::env(VIEW_ODB)]} {
  puts "ERROR: $::env(VIEW_ODB) not found"
  exit 1
}

read_db $::env(VIEW_ODB)

# Physical-only cells carry no logic and have no simulation model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)

if {![info exists ::env(VIEW_SPEF)] || $::env(VIEW_SPEF) eq ""} {
  exit 0
}

# ============================================================================
# Placement estimate
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {R L SL} {
  foreach path [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*] {
    read_liberty $path
  }
}
foreach path [glob -nocomplain $platform/lib/NLDM/fakeram7_*.lib] {
  read_liberty $path
}

source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
