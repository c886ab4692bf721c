# ============================================================================
# rtl_files.tcl : source files of the top, the slice by its ports alone
# ============================================================================

# Each module and package has a file of its own name. The walk stops at the
# slice, which the top reads as a hardened macro: its port list is written
# to a file of its own in the build folder, since the slice's units and its
# SRAM would otherwise have to be found too. Its parameters are left out, as
# the macro's Liberty view has none and the top overrides none.
lassign $argv rtl_dir top boundary port_dir

set seen    {}
set found   {}
set pending [list $top]
while {[llength $pending]} {
  set pending [lassign $pending name]
  set path [file join $rtl_dir $name.sv]
  if {$name in $seen || ![file exists $path]} {
    continue
  }
  lappend seen $name

  set channel [open $path]
  set text [read $channel]
  close $channel

  if {$name eq $boundary} {
    if {![regexp "(module\\s+$name\\M.*?\\n\\);)" $text -> header]} {
      puts stderr "rtl_files: no port list in $path"
      exit 1
    }
    regsub {#\s*\(.*?\)\s*\(} $header "(" header
    set path [file join $port_dir $name.sv]
    set stub "$header\n\nendmodule\n"
    set previous ""
    if {[file exists $path]} {
      set channel [open $path]
      set previous [read $channel]
      close $channel
    }
    if {$previous ne $stub} {
      file mkdir $port_dir
      set channel [open $path w]
      puts -nonewline $channel $stub
      close $channel
    }
    lappend found $path
    continue
  }

  lappend found $path
  foreach {match used} [regexp -all -inline -line {^\s*(\w+)\s+(?:#\s*\(|\w+\s*\()} $text] {
    lappend pending $used
  }
  foreach {match used} [regexp -all -inline {\m(\w+)::} $text] {
    lappend pending $used
  }
}

# packages first
set packages [lsearch -all -inline -glob $found *_pkg.sv]
foreach path [concat $packages [lsearch -all -inline -not -glob $found *_pkg.sv]] {
  puts $path
}
