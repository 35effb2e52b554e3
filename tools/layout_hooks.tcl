# ============================================================================
# layout_hooks.tcl  --  laypnr settings the layout flow runs by name
# ============================================================================

# Every step aims at the sign-off timer's figures, not the estimate of the
# stock flow, so repair neither stops short nor pays twice for margin.
# Sign-off times by the Liberty tables alone on one extraction, with the
# coupling capacitance grounded, so the aim takes no crosstalk, no share
# over the tables and no stacking of gate inputs. With the default aim the
# flow read the finished layout of run 12 at -276.3 ps against sign-off's
# -99.2 ps, and with this one at -93.1 ps. The port budgets are fixed
# times, not shares of the period, so repair keeps them as given rather
# than growing them with a missed clock. Repair that cannot meet the clock
# at the worst end goes on to close the ends within reach, which keeps the
# total negative slack, and the next stage's work, small.
proc hook_constraints {} {
  set_signoff_aim -share 1 -early 1 -coupling 1 -stacks 0 -ports 0
  set_opt_config -close_reachable 1
}

# Repair after detailed routing: each round extracts the routed design,
# repairs slew and capacitance (repair_design) and setup, routes the changed
# nets again and extracts anew, and a round that loses is undone. Rounds end
# once the targets are met; two left 15 pins over their slew limit on the
# layout with the victim and probe fixes, so up to four are allowed. Hold is
# repaired to 10 ps, because the flow picks the port budgets' reference pin
# earlier than sign-off: by up to 7.8 ps in run 14, and on layout 22a a scan
# input read +8.0 ps in the flow and -1.0 ps at sign-off.
proc hook_routed_repair {} {
  repair_routed_timing -rounds 4 -hold_margin 10 \
    -extract_args "-for_timing -ext_model_file $::flow(platform)/rcx_patterns.rules"
}

# Views are written as the sign-off timer reads the layout, without the
# flow's margins on top, so the parent's timing of the model meets the
# block's own. Gate inputs tied to one net are timed one by one, as sign-off
# times them: timed as switching together, an AO32 with both inputs on one
# ring input fell 15.7 ps sooner, and the models asked up to 16.0 ps more
# hold at three ring inputs than the layout (run 17).
proc hook_views {} {
  set_signoff_aim -off
  set_joint_inputs 0
}
