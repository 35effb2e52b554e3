# ============================================================================
# hold_causes.tcl  --  hold cells of a layout counted by cause
# ============================================================================
# Each hold cell is put down to the shortest path through it: an SRAM input
# (the macro's hold time), a scan input (the shift path from the previous
# flip-flop), an input port (0 ps minimum delay against the tree) or a
# register pair (skew between launch and capture clocks).
set script_dir [file dirname [file normalize [info script]]]
set flow_dir   [file join [file dirname [file dirname $script_dir]] flow]
foreach library [lsort [glob [file join $flow_dir lib *.tcl]]] {
  source $library
}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}
set flow(top)   vallenar_lsu
set flow(build) $::env(HOLD_BUILD)
source [file join $flow_dir $flow(top) setup.tcl]

flow_load_stage $::env(HOLD_STAGE)
flow_read_constraints 1
extract_parasitics -for_timing -ext_model_file $flow(platform)/rcx_patterns.rules

array set counts {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]] && ![string match HB* [[$inst getMaster] getName]]} {
    continue
  }
  incr cells
  set input [get_pins -quiet [$inst getName]/A]
  set paths [find_timing_paths -through $input -path_delay min -group_path_count 1]
  if {![llength $paths]} {
    incr counts(untimed)
    continue
  }
  set path  [lindex $paths 0]
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set end_cell [get_property $end instance]

  # The layout tool's timer reports is_macro 0 for the SRAM, so the SRAM is
  # told by its master, which is a block.
  if {[[[sta::sta_to_db_inst $end_cell] getMaster] isBlock]} {
    set cause "SRAM input"
  } elseif {[get_property $end lib_pin_name] eq "SI"} {
    set cause "scan shift"
  } elseif {[get_property $start is_port]} {
    set cause "input port"
  } else {
    set cause "register pair"
  }
  incr counts($cause)
}

set out [open $::env(HOLD_REPORT) w]
puts $out "hold cells $cells"
foreach cause [lsort [array names counts]] {
  puts $out [format "%-14s %7d %5.1f%%" $cause $counts($cause) [expr {100.0 * $counts($cause) / $cells}]]
}
close $out
