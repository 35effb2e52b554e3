#!/usr/bin/env tclsh
# ============================================================================
# remove_ports.tcl  --  netlist copy without the named top ports
# ============================================================================
# remove_ports.tcl NETLIST COPY TOP PORT...
# Each port leaves the top module's port list and its declaration becomes a
# wire, so the logic that drove it stays in the copy.
set ports [lassign $argv netlist copy top]

set handle [open $netlist]
set text [read $handle]
close $handle

if {![regexp -indices "module\\s+\\\\?$top\\s*\\((\[^;\]*)\\);" $text -> list]} {
  puts stderr "remove_ports: no module $top in $netlist"
  exit 1
}
lassign $list first last
set names {}
foreach name [split [string range $text $first $last] ","] {
  set name [string trim $name]
  if {$name ni $ports} {
    lappend names $name
  }
}
if {[llength $names] != [llength [split [string range $text $first $last] ","]] - [llength $ports]} {
  puts stderr "remove_ports: $top lacks one of the ports $ports"
  exit 1
}
set text [string replace $text $first $last [join $names ",\n    "]]

foreach port $ports {
  if {![regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "\\1wire\\2 $port;" text]} {
    puts stderr "remove_ports: no output declaration of $port"
    exit 1
  }
}

set handle [open $copy w]
puts -nonewline $handle $text
close $handle
