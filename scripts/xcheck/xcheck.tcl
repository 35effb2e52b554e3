#!/usr/bin/env tclsh
# ============================================================================
# xcheck.tcl  --  control outputs known after reset, four-state
# ============================================================================
# xcheck.tcl ?-rtl DIR? ?-out DIR?
package require json

set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $here]]
set options [dict merge [dict create -rtl "" -out [file join $root build vallenar_lsu xcheck]] $argv]
set out [file normalize [dict get $options -out]]
file mkdir $out

proc fail {message} {
  puts "xcheck: $message"
  puts "XCHECK FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The design's RTL files come from design.json. With -rtl, each is taken from
# that folder instead, for a spoiled copy.
set handle [open [file join $root design.json]]
set design [json::json2dict [read $handle]]
close $handle

set sources [list [file join $here clock_gate_cell.sv] [file join $root tb fakeram7_64x256.sv]]
foreach path [dict get $design files] {
  if {[dict get $options -rtl] ne ""} {
    set path [file join [dict get $options -rtl] [file tail $path]]
  } else {
    set path [file join $root $path]
  }
  if {![file exists $path]} {
    fail "missing source $path"
  }
  lappend sources [file normalize $path]
}
lappend sources [file join $here xcheck_tb.sv]

set file_list [file join $out files.f]
set handle [open $file_list w]
puts $handle [join $sources "\n"]
close $handle

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
set log [file join $out xcheck.log]
file delete $log
set status [catch {exec [file join $root tools four_state_sim.sh] xcheck_tb $file_list $log} message]
if {![file exists $log]} {
  fail "the simulator wrote no log: $message"
}
set handle [open $log]
set lines [split [read $handle] "\n"]
close $handle

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set unknown {}
set passed 0
foreach line $lines {
  if {[regexp {XCHECK UNKNOWN (\S+) (.*)$} $line -> name detail]} {
    lappend unknown [format "  %-16s %s" $name $detail]
  } elseif {[string match "XCHECK PASS*" $line]} {
    set passed 1
  } elseif {[string match "xcheck: *" $line]} {
    puts $line
  }
}
if {[llength $unknown]} {
  puts "xcheck: control outputs unknown after reset:"
  puts [join $unknown "\n"]
  fail "[llength $unknown] unknown, log in $log"
}
if {$status || !$passed} {
  fail "the simulation ended without a result, log in $log"
}
puts "XCHECK PASS"
