# ============================================================================
# views.tcl  --  abstract and timing model of one corner
# ============================================================================
# Each corner's model is written in a session of its own: with several
# corners loaded, the fast model takes the slow clock-to-output.
set corner  $::env(FLOW_CORNER)
set release [dict get {slow SS typical TT fast FF} $corner]
set flow(liberty) [dict create $corner [corner_liberty $release]]
flow_load_stage finish
flow_read_constraints 1
set folder [file join $flow(build) views]
file mkdir $folder

# The parent drives the ports itself, so the model must not count the
# driving cell of the block's own constraints into every arc.
set_drive 0 [all_inputs]
extract_parasitics -for_timing -ext_model_file $flow(platform)/rcx_patterns.rules

write_timing_model -library_name $flow(top)_$corner -cell_name $flow(top) \
  [file join $folder $flow(top)_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef [file join $folder $flow(top).lef]
}
