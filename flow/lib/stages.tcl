# ============================================================================
# stages.tcl  --  saving stages and the steps within them
# ============================================================================

# Database and DEF of a stage, or of a step within it. Cells that a step
# added or recreated (scan flip-flops, buffers) are joined to the supply
# nets first, by the rules that the power grid stage stored.
proc flow_write {stage {step ""}} {
  set folder [file join $::flow(build) $stage]
  file mkdir $folder
  if {[llength [[ord::get_db_block] getGlobalConnects]]} {
    global_connect
  }
  set name [flow_step_name $step]
  write_db  [file join $folder $name.odb]
  write_def [file join $folder $name.def]
}

proc flow_step_name {step} {
  return [expr {$step eq "" ? $::flow(top) : "$::flow(top)_$step"}]
}

# Database, DEF and reports.
proc flow_save {stage {step ""}} {
  flow_write $stage $step
  flow_report $stage [flow_step_name $step]
}
