# ============================================================================
# checks.mk  --  layout tool command of the project's own checks
# ============================================================================
# $(call layout_check,SCRIPT,LOG): one check script in its own session
layout_check = laypnr -threads 1 -no_splash -exit -log $(2) $(1) > /dev/null 2>&1

# Timer warning of the layout tool for a constraint whose object list came
# back empty, beside the plain "not found" that the route check knows
layout_sdc_warnings := does nothing: one of its lists is empty
