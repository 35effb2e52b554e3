# ============================================================================
# layout_hooks.tcl  --  laypnr settings the layout flow runs by name
# ============================================================================

# Every step aims at the sign-off timer's figures, not the estimate of the
# stock flow, so repair neither stops short nor pays twice for margin.
proc hook_constraints {} {
  set_signoff_aim
}
