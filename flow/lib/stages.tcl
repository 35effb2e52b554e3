# ============================================================================
# stages.tcl  --  saving stages and the steps within them
# ============================================================================

# Database and DEF of a stage, or of a step within it.
proc flow_write {stage {step ""}} {
  set folder [file join $::flow(build) $stage]
  file mkdir $folder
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
