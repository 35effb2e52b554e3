# ============================================================================
# stage.tcl  --  runs one stage of one block's layout
# ============================================================================
set flow(top)   $::env(FLOW_BLOCK)
set flow(build) $::env(FLOW_BUILD)
set stage       $::env(FLOW_STAGE)

foreach library [lsort [glob [file join [file dirname [info script]] lib *.tcl]]] {
  source $library
}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}

source [file join [file dirname [info script]] $flow(top) setup.tcl]
source [file join [file dirname [info script]] $flow(top) $stage.tcl]
