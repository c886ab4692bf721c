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
