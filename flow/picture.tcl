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

# Supply nets hide the cells and signal wires, so they are left out.
save_image -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file join $flow(build) $stage $flow(top).png]
