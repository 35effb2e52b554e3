# ============================================================================
# stages.tcl  --  saving stages and the steps within them
# ============================================================================

# Database and DEF of a stage, or of a step within it, with its reports.
proc flow_save {stage {step ""}} {
  set folder [file join $::flow(build) $stage]
  file mkdir $folder
  set name [expr {$step eq "" ? $::flow(top) : "$::flow(top)_$step"}]
  write_db  [file join $folder $name.odb]
  write_def [file join $folder $name.def]
  flow_report $stage $name
}
