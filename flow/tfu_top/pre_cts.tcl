# ============================================================================
# pre_cts.tcl : slice clock pins held out of the tree
# ============================================================================

# Each slice carries its own tree of about 255 ps at SS. Left on the clock
# net, the tree builder balances the top's registers against it with delay
# chains that track the corners differently, which left thousands of hold
# misses at FF. The slices are taken off here, and post_cts.tcl feeds them
# from a trunk of their own, early by their measured insertion delay.
set block [ord::get_db_block]

# Repair during placement buffers the clock ports' nets as long wires,
# which put three buffers (170 ps at SS) ahead of the tree's root. They are
# taken out, and the tree builder drives those nets itself.
foreach port {clk pclk} {
  set net [[$block findBTerm $port] getNet]
  set removed 0
  while {1} {
    set buffer NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
        break
      }
    }
    if {$buffer eq "NULL"} {
      break
    }
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
  puts "Buffers taken off the $port port: $removed"
}

set slices 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    utl::error FLW 961 "[$inst getName]/clk is not on the clock port's net"
  }
  $clock_pin disconnect
  incr slices
}

if {$slices != 8} {
  utl::error FLW 962 "expected eight slices, found $slices"
}
puts "Slice clock pins held out of the tree: $slices"

# ============================================================================
# Slice crossings
# ============================================================================

# Long-wire buffers from placement that sit in a slice row at the end of a
# run across a slice are moved into the spine or an edge strip
# (slice_crossings.tcl); the tree builder legalises them with its own cells.
source [file join [file dirname [info script]] slice_crossings.tcl]
move_off_crossings {SIGNAL}

# ============================================================================
# Port register regions
# ============================================================================

# The registers on port paths must see the clock within 47 ps of the mean
# at every corner. On one tree across the die they spread over about 370 ps,
# since the far branches end in the narrow channels and edge strips. They
# are grouped here by location, each group on a net of its own behind a
# region root, so the tree builder balances every region by itself.
# post_cts.tcl then feeds each root from the main tree at the arrival that
# puts the region on the mean. A clock gate that feeds port registers forms
# a region by itself.
source [file join [file dirname [info script]] port_registers.tcl]

set dbu          [$block getDbUnitsPerMicron]
set clock_net    [[$block findBTerm clk] getNet]
set region_pitch 60.0
set regions      [dict create]
set gated        0

# Every register in the north and south edge strips joins the regions as
# well. The tree builder reached the strips from the spine at up to 150 ps
# after the mean, which put the result port's skid registers 70 ps late
# against the port registers beside them.
set strip       [expr {$::env(TOP_EDGE_UM) * $dbu}]
set die_height  [[$block getDieArea] yMax]
set members     [dict create]
foreach pin [port_registers core_clk] {
  dict set members [get_full_name $pin] $pin
}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[$inst findITerm CLK] eq "NULL" || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y < $strip || $y > $die_height - $strip} {
    dict set members [get_full_name $pin] $pin
  }
}

foreach pin [dict values $members] {
  set inst  [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set input [$inst findITerm CLK]
  if {[$input getNet] ne $clock_net} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] \
      && [[[$driver getInst] findITerm CLK] getNet] eq $clock_net} {
      set gate [$driver getInst]
      if {![dict exists $regions [list gate [$gate getName]]]} {
        dict set regions [list gate [$gate getName]] [list [$gate findITerm CLK]]
      }
      incr gated
    }
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend regions [list [expr {int($x / $dbu / $region_pitch)}] [expr {int($y / $dbu / $region_pitch)}]] $input
}

# The result lanes' registers and pointers load in the cycle in which the
# slices' result_valid arrives, through a condition that gathers all eight
# slices across the spine. That path missed setup by 55 ps after the tree,
# while the lanes' outputs to the result port had 155 ps to spare, so the
# lanes are clocked late by a region of their own (late_offset in
# clock_regions.tcl).
foreach pin [all_registers -clock core_clk -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![regexp {^u_result\.g_lane.*u_fifo/(result|read_pointer|write_pointer|count)} [$inst getName]]
      || [dict exists $members [get_full_name $pin]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend regions [list late [expr {int($x / $dbu / $region_pitch)}] [expr {int($y / $dbu / $region_pitch)}]] \
    [$inst findITerm CLK]
}

set index 0
foreach key [lsort [dict keys $regions]] {
  set inputs [dict get $regions $key]
  set name clkbuf_region_$index
  if {[lindex $key 0] eq "late"} {
    set name clkbuf_region_${index}_late
  }
  set sum_x 0
  set sum_y 0
  foreach input $inputs {
    lassign [[$input getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  set net  [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach input $inputs {
    $input disconnect
    $input connect $net
  }
  [$root findITerm A] connect $clock_net
  [$root findITerm Y] connect $net
  $root setLocation [expr {$sum_x / [llength $inputs]}] [expr {$sum_y / [llength $inputs]}]
  $root setPlacementStatus PLACED
  incr index
}
puts "Port register clock pins in regions: [tcl::mathop::+ {*}[lmap inputs [dict values $regions] {llength $inputs}]] in $index regions of $region_pitch um, $gated of them behind clock gates, each gate in a region of its own"
