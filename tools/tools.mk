# ============================================================================
# tools.mk  --  synthesis and layout tool commands
# ============================================================================
SYNTH_THREADS  := 4
LAYOUT_THREADS := 8

# $(call synthesize,OUT_DIR,SQ_DEPTH,UNITS,RTL_FILES)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) > $(1)/synth$(if $(filter 1,$(3)),_units).log 2>&1

# $(call layout,STAGE,LOG): one stage of the layout flow in its own session
layout = FLOW_THREADS=$(LAYOUT_THREADS) FLOW_HOOKS=tools/layout_hooks.tcl \
         laypnr -threads $(LAYOUT_THREADS) -no_splash -exit -log $(2) flow/stage.tcl

LAYOUT_TOOL_VERSION = laypnr -version
SYNTH_TOOL_VERSION  = gatesyn --version
