# ============================================================================
# rtl_files.tcl : source files under a top module
# ============================================================================

# Every module and package is in a file of its own name, so the file list
# follows from the names that each file instantiates or imports.
lassign $argv rtl_dir top

set packages {}
set modules  {}
set pending  [list $top]

while {[llength $pending]} {
  set pending [lassign $pending name]
  if {$name in $modules || $name in $packages} {
    continue
  }
  set path [file join $rtl_dir $name.sv]
  if {![file exists $path]} {
    if {$name eq $top} {
      puts stderr "rtl_files: $path not found"
      exit 1
    }
    continue
  }

  set channel [open $path]
  set text [read $channel]
  close $channel

  if {[regexp -line {^\s*package\s} $text]} {
    lappend packages $name
  } else {
    lappend modules $name
  }

  # instances and package references
  foreach {match used} [regexp -all -inline -line {^\s*(\w+)\s+(?:#\s*\(|\w+\s*\()} $text] {
    lappend pending $used
  }
  foreach {match used} [regexp -all -inline {\m(\w+)::} $text] {
    lappend pending $used
  }
}

foreach name [concat [lsort $packages] $modules] {
  puts [file join $rtl_dir $name.sv]
}
