# ============================================================================
# build.mk  --  netlist and layout of the refetch-failure ECO
# ============================================================================
# Included by the Makefile in place of the synthesis and layout stages when
# ECO_BASE names the released build. The root design is release 1.1's, with
# the refetch-failure change; the ECO script builds the same change into
# the released layout.
ECO_START := $(ECO_BASE)/finish/$(BLOCK)

SIGNOFF_CFG        := signoff/$(BLOCK)_eco.toml
SIGNOFF_NEEDS      := gds synth
SIGNOFF_OWN_CHECKS := scan-shift xcheck targets bank-paths check-lef check-lef-release check-liberty \
                      equivalence-eco
SIGNOFF_SOURCE     := design.json
SIGNOFF_VARS       := -D release=$(ECO_BASE)

.PHONY: synth finish

# ----------------------------------------------------------------------------
# Synthesis of the root design
# ----------------------------------------------------------------------------
# Sign-off proves the ECO netlist against this one. The layout does not
# read it: the ECO script builds the same change into the released layout.
$(B)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,SQ_DEPTH=$(SQ_DEPTH))

$(B)/synth/$(BLOCK).v: $(B)/synth/inputs.sha
	$(call synthesize,$(B)/synth,$(SQ_DEPTH),0,$(RTL_FILES))

synth: $(B)/synth/$(BLOCK).v

# ----------------------------------------------------------------------------
# ECO on the released layout
# ----------------------------------------------------------------------------
# The scan chains and the floorplan are those of the released build, which
# the ECO leaves as they are.
$(B)/finish/inputs.sha: FORCE
	$(call stamp,$(ECO_START).odb $(ECO_START).spef $(FLOW_LIB) $(SDC_FILES) tools/tools.mk \
	  tools/layout_hooks.tcl flow/$(BLOCK)/eco.tcl,SQ_DEPTH=$(SQ_DEPTH))

$(B)/finish/$(BLOCK).odb: $(B)/finish/inputs.sha
	@mkdir -p $(B)/finish $(B)/cts $(B)/floorplan
	FLOW_BLOCK=$(BLOCK) FLOW_BUILD=$(B) FLOW_STAGE=eco FLOW_ECO_START=$(ECO_START).odb \
	  FLOW_ECO_SPEF=$(ECO_START).spef FLOW_ECO_DEPTH=$(SQ_DEPTH) $(call layout,eco,$(B)/finish/eco.log)
	cp $(ECO_BASE)/cts/scan_chains.tsv $(B)/cts/scan_chains.tsv
	ln -sfr $(ECO_BASE)/floorplan/$(BLOCK).odb $(B)/floorplan/$(BLOCK).odb

finish: $(B)/finish/$(BLOCK).odb
