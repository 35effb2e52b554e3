#!/usr/bin/env tclsh
# ============================================================================
# spoil_rtl.tcl  --  RTL copy with one output left undriven
# ============================================================================
# spoil_rtl.tcl DEST_DIR ?OUTPUT?
# The copy leaves OUTPUT (l2_fill_credit by default) without a driver, so
# the reset check must fail on it.
package require json

lassign $argv dest output
if {$output eq ""} {
  set output l2_fill_credit
}
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
file mkdir $dest

set handle [open [file join $root design.json]]
set design [json::json2dict [read $handle]]
close $handle
foreach path [dict get $design files] {
  file copy -force [file join $root $path] $dest
}

# The output loses its connection at the instance that drives it, or its
# continuous assignment.
set top [file join $dest [dict get $design top].sv]
set handle [open $top]
set text [read $handle]
close $handle
set changed [regsub -all "\\.$output\(\\s*\)\\(\\s*$output\\s*\\)" $text ".$output\\1()" text]
if {!$changed} {
  set changed [regsub -all -line "^\\s*assign\\s+$output\\s*=.*;\\s*$" $text "" text]
}
if {!$changed} {
  puts stderr "spoil_rtl: no driver of $output found in $top"
  exit 1
}
set handle [open $top w]
puts -nonewline $handle $text
close $handle
puts "spoil_rtl: $output left undriven in $top"
