# ============================================================================
# ir_map.tcl : static drop of a top database from its bumps
# ============================================================================

read_db $::env(TOP_IR_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# On request the database's supply wires are replaced by the present grid,
# so that a routed database of an earlier grid gives the drop of its whole
# cell set on this one.
if {[info exists ::env(TOP_IR_REGRID)] && $::env(TOP_IR_REGRID) == 1} {
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  source [file join [file dirname [info script]] pdn.tcl]
  pdngen
  source [file join [file dirname [info script]] pdn_spine_edge.tcl]
}

# Sheet and cut resistance of the kit, in ohm per square and per cut. The
# platform leaves M8 and M9 without a value, and the sign-off reads all three
# upper layers at 0.401.
set sheet {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
           V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer ohms} $sheet {
  [$tech findLayer $layer] setResistance $ohms
}

set_pdnsim_net_voltage -net VDD -voltage $::env(TOP_IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

# ----------------------------------------------------------------------------
# Workload power
# ----------------------------------------------------------------------------

# Names in the power table carry no escapes. Cells that the table does not
# know (none on a routed top, the tree and repair buffers missing on a placed
# one the other way round) draw nothing.
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

set table [open $::env(TOP_IR_POWER)]
gets $table
set matched 0.0
set missing 0.0
while {[gets $table line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  if {[dict exists $by_name $name]} {
    set_pdnsim_inst_power -inst [[dict get $by_name $name] getName] -power $total
    set matched [expr {$matched + $total}]
  } else {
    set missing [expr {$missing + $total}]
  }
}
close $table

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tfu_slice"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(TOP_IR_SLICE_MW) * 1e-3}]
    lappend slices $inst
  }
}
utl::info FLW 940 [format "Power: %.2f mW of cells, %.2f mW of cells not in the database, %d slices at %.2f mW" \
  [expr {$matched * 1e3}] [expr {$missing * 1e3}] [llength $slices] $::env(TOP_IR_SLICE_MW)]

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# Each feed point of the bump file becomes a 2 um square pin on its M9
# strap, so the solver takes the bumps as its only sources.
set points {VDD {} VSS {}}
set net ""
set bumps [open $::env(TOP_IR_BUMPS)]
while {[gets $bumps line] >= 0} {
  if {[regexp {^sources\.(\w+)} $line -> name]} {
    set net $name
  } elseif {[regexp {\["(\w+)", ([-\d.]+), ([-\d.]+)\]} $line -> layer x y]} {
    dict lappend points $net [list $layer $x $y]
  }
}
close $bumps

set half [ord::microns_to_dbu 1.0]
foreach name {VDD VSS} {
  set port [odb::dbBTerm_create [$block findNet $name] ${name}_bumps]
  set pin  [odb::dbBPin_create $port]
  foreach point [dict get $points $name] {
    lassign $point layer x y
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
  utl::info FLW 941 "$name: [llength [dict get $points $name]] feed points"
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

file mkdir $::env(TOP_IR_OUT)

# Outline of the die and slices for the map
proc box_text {box} {
  return [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]]
}
set outline [open $::env(TOP_IR_OUT)/outline.txt w]
puts $outline "die [box_text [$block getDieArea]]"
foreach slice $slices {
  puts $outline "slice [box_text [$slice getBBox]]"
}
close $outline

foreach name {VDD VSS} {
  analyze_power_grid -net $name -voltage_file $::env(TOP_IR_OUT)/$name.voltage.csv \
    -enable_em -em_outfile $::env(TOP_IR_OUT)/$name.current.csv
}
