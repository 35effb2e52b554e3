# ============================================================================
# checks.mk  --  layout tool command of the project's own checks
# ============================================================================
# $(call layout_check,SCRIPT,LOG): one check script in its own session
layout_check = laypnr -threads 1 -no_splash -exit -log $(2) $(1) > /dev/null 2>&1
