# ============================================================================
# eco_route.tcl : detailed route of the repaired nets alone
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
set block [ord::get_db_block]

# ============================================================================
# Held wires
# ============================================================================

# The detailed router reroutes every net that it reads with wires, guides
# or not, and on this top that took as long as the first route. Each routed
# net can therefore be held as a special net for the router: its wires are
# copied to special wires, which the router keeps as fixed shapes. Its own
# wires are saved, since the router deletes those of special nets, and so
# are its guides, with which the router stops (DRT-0053) and which the next
# round's global route counts.
#
# On run 07 every one of the 1,437 markers that sign-off's routing check
# found after this stage lay between a net routed here and a held one. The
# path iterator leaves out the router's patches, so the copies lacked them
# (the 470 end-of-line and spacing markers), and the router does not check
# corner spacing against special wires at all (the other 967). With
# ECO_ROUTE_ALL set, every wire is therefore destroyed instead and the whole
# top is routed again from the new guides. Held copies keep their patches,
# read from the wire's own stream, where the router writes each as a path
# of one point (opcodes PATH 0, X 4, Y 5, RECT 14).
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  dict set layers [$layer getNumber] $layer
}

proc wire_patches {wire layers} {
  set patches {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    set data [$wire getData $i]
    switch [expr {[$wire getOpcode $i] & 31}] {
      0  { set layer [dict get $layers $data] }
      4  { set x $data }
      5  { set y $data }
      14 {
        lassign [lmap k {1 2 3} { $wire getData [expr {$i + $k}] }] y_min x_max y_max
        lappend patches [list $layer [expr {$x + $data}] [expr {$y + $y_min}] \
          [expr {$x + $x_max}] [expr {$y + $y_max}]]
        incr i 3
      }
    }
  }
  return $patches
}

set start [clock seconds]
set iterator [odb::dbWirePathItr]
set path     [odb::dbWirePath]
set piece    [odb::dbWirePathShape]
set held {}
set guides {}
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$::env(ECO_ROUTE_ALL)} {
    odb::dbWire_destroy $wire
    incr destroyed
    continue
  }
  set copy [odb::dbWire_create $block]
  $copy append $wire
  dict set held $net $copy

  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list $net [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides

  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  foreach patch [wire_patches $wire $layers] {
    odb::dbSBox_create $special {*}$patch NONE
  }
  $net setSpecial
}
puts "ECO nets held: [dict size $held], wires destroyed: $destroyed ([expr {[clock seconds] - $start}] s)"

# A net with neither wires nor guides is never routed, and would only show
# after the whole route.
set unguided {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
      && [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "[llength $unguided] nets have neither wires nor guides: [lrange $unguided 0 9]"
}

# ============================================================================
# Detailed route
# ============================================================================

# Pin access ran in the repair step, and the router reads its access points
# from the database. Its own pin access leaves the special nets' pins out
# and then crashes writing them back.
set start [clock seconds]
detailed_route -no_pin_access \
  -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1
puts "ECO detailed route: [expr {[clock seconds] - $start}] s"

# The held nets get back their own wires and guides.
dict for {net copy} $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $copy attach $net
}
set box [odb::Rect]
foreach saved $guides {
  lassign $saved net layer via_layer x_min y_min x_max y_max congested jumper terminal
  $box init $x_min $y_min $x_max $y_max
  set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
  $guide setIsJumper $jumper
  $guide setIsConnectedToTerm $terminal
}

# A net left without wires fails the step here rather than at sign-off.
set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  error "[llength $open] nets are not routed: [lrange $open 0 9]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb

# ============================================================================
# Parasitics for the next step
# ============================================================================

# Extraction drops the router's patches from the database, so it follows
# the write. These are the rules and via resistances of sign-off's own
# extraction, and on run 05 both read the same hold slack. The via
# resistances are set in the units of the Liberty files.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).spef
