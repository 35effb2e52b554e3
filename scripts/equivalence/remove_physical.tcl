# ============================================================================
# remove_physical.tcl  --  netlist without taps, fill and decaps
# ============================================================================
# tclsh remove_physical.tcl IN.v OUT.v
# These cells have no pins in the netlist and no function, so a copy
# without them is the same logic. Spare cells have pins and stay in.
source [file join [file dirname [info script]] .. .. flow vallenar_lsu setup.tcl]
lassign $argv in out

set masters [concat $flow(tap_cell) $flow(fill_cells)]
set input [open $in]
set output [open $out w]
set removed 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*(\S+)\s+\S+\s+\(\);\s*$} $line -> master] && $master in $masters} {
    incr removed
    continue
  }
  puts $output $line
}
close $input
close $output
puts "$removed tap, fill and decap cells removed"
