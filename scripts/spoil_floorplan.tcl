#!/usr/bin/env tclsh
# ============================================================================
# spoil_floorplan.tcl  --  makes a bad copy of a layout's DEF
# ============================================================================
# The copy grows the die by one 2.16 um step of height at the same aspect,
# turns the first macro by 180 degrees and swaps the places of the first two
# north pins, so the floorplan check must fail on it.
lassign $argv source_def spoiled_def

set in [open $source_def]
set lines [split [read $in] "\n"]
close $in

# Die size
set grown 0
set index 0
foreach line $lines {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units]} {
    set step [expr {round(2.16 * $units)}]
  }
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1] && [info exists step]} {
    lset lines $index "DIEAREA ( $x0 $y0 ) ( [expr {$x1 + 2 * $step}] [expr {$y1 + $step}] ) ;"
    set grown 1
    break
  }
  incr index
}

# Macro orientation
set turned 0
set index 0
foreach line $lines {
  if {!$turned && [regsub {(fakeram7_64x256 \+ \S+ \( -?\d+ -?\d+ \) )F?N ;} $line {\1S ;} line]} {
    lset lines $index $line
    set turned 1
  }
  incr index
}

# Pin order
set wanted {lp0_req_valid lp0_req_id[0]}
set current ""
set index 0
foreach line $lines {
  if {[regexp {^\s*- (\S+) \+ NET } $line -> name]} {
    set current $name
  }
  if {$current in $wanted && [regexp {PLACED \( (-?\d+ -?\d+) \)} $line -> place]} {
    dict set where $current [list $index $place]
    set current ""
  }
  incr index
}
if {!$grown || !$turned || [dict size $where] != 2} {
  error "spoil: $source_def lacks a die area, a macro or the pins $wanted"
}
lassign [dict get $where lp0_req_valid] first_line first_place
lassign [dict get $where {lp0_req_id[0]}] second_line second_place
lset lines $first_line  [string map [list $first_place $second_place] [lindex $lines $first_line]]
lset lines $second_line [string map [list $second_place $first_place] [lindex $lines $second_line]]

set out [open $spoiled_def w]
puts -nonewline $out [join $lines "\n"]
close $out
