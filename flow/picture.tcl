# ============================================================================
# picture.tcl  --  layout picture of a stage's DEF
# ============================================================================
set flow(top)   $::env(FLOW_BLOCK)
set flow(build) $::env(FLOW_BUILD)
set stage       [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "finish"}]
source [file join [file dirname [info script]] $flow(top) setup.tcl]

foreach file $flow(lef) {
  read_lef $file
}
read_def [file join $flow(build) $stage $flow(top).def]

gui::set_display_controls "Nets/Power"  visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/names" visible false
save_image -width 1600 [file join $flow(build) $stage $flow(top).png]
