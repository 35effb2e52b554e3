# ============================================================================
# eco.mk  --  ECO builds beside the released one, and their checks
# ============================================================================
ECO_BUILD      ?= $(B)_eco
ECO_SIDE_JOBS  ?= 2
ECO_MAKE        = $(MAKE) --no-print-directory ECO_BASE=$(B) BUILD_DIR=$(ECO_BUILD)

.PHONY: eco eco-signoff eco-bench eco-bench-release eco-function ci-eco eco-picture check-lef-release check-lef-release-spoiled equivalence-eco equivalence-eco-spoiled

ifeq ($(ECO_BASE),)

# ----------------------------------------------------------------------------
# From the released build
# ----------------------------------------------------------------------------
# The released layout is built first, then the ECO is applied to it.
eco: gds
	$(ECO_MAKE) gds

eco-signoff: gds
	$(ECO_MAKE) signoff

# The root design's testbench with every run, in the simulator, and its
# refetch runs on release 1.0's RTL (the derived copy), where each must
# fail.
eco-bench:
	$(MAKE) --no-print-directory bench-sim BENCH_DESIGN=design.json BENCH_SIM_DIR=$(ECO_BUILD)/bench_sim

eco-bench-release: release-source
	$(MAKE) --no-print-directory bench-release-rtl RELEASE_DESIGN=design.json RELEASE_RTL_DIR=$(RELEASE_SRC)/rtl \
	  RELEASE_SIM_DIR=$(ECO_BUILD)/bench_release

# The root design's description and testbench runs, as sign-off runs them
# in the ECO configuration
eco-function:
	signoff run signoff/$(BLOCK)_eco.toml -D build=$(ECO_BUILD) -D release=$(B) --only design,bench -j 8 \
	  --out $(ECO_BUILD)/ci/signoff-function

# The ECO stage on the finished layout, and its proof
ci-eco: finish
	$(ECO_MAKE) finish equivalence-eco

# Both configurations are signed off side by side, each with fewer parallel
# checks, since two whole runs at four checks each do not fit in memory.
signoff: gds power-sources
	$(ECO_MAKE) gds
	@status=0; mkdir -p $(ECO_BUILD); \
	$(MAKE) --no-print-directory signoff-level SIGNOFF_JOBS=$(ECO_SIDE_JOBS) > $(B)/signoff_level.log 2>&1 & released=$$!; \
	$(ECO_MAKE) signoff-level SIGNOFF_JOBS=$(ECO_SIDE_JOBS) > $(ECO_BUILD)/signoff_level.log 2>&1 & patched=$$!; \
	wait $$released || status=1; wait $$patched || status=1; \
	echo "Release build $(B)"; cat $(B)/signoff_checks/summary.txt; \
	echo "ECO build $(ECO_BUILD)"; cat $(ECO_BUILD)/signoff_checks/summary.txt; exit $$status

else

signoff: signoff-level

# ----------------------------------------------------------------------------
# Checks of the ECO's views
# ----------------------------------------------------------------------------
# The abstract keeps every pin of the released one, in the same order and
# with the same shapes.
check-lef-release: $(VIEW_DIR)/views.done
	tclsh scripts/views/compare_lef_pins.tcl views/$(BLOCK).lef $(VIEW_DIR)/$(BLOCK).lef

# The comparison must fail on the abstract with one pin lost, one moved off
# its layers and two neighbours swapped.
check-lef-release-spoiled: $(VIEW_DIR)/views.done
	@mkdir -p $(MODEL_CHECK_DIR)
	tclsh scripts/views/spoil_lef.tcl $(VIEW_DIR)/$(BLOCK).lef $(MODEL_CHECK_DIR)/spoiled.lef
	@if tclsh scripts/views/compare_lef_pins.tcl views/$(BLOCK).lef $(MODEL_CHECK_DIR)/spoiled.lef \
	    > $(MODEL_CHECK_DIR)/lef_release_spoiled.log; then \
	  cat $(MODEL_CHECK_DIR)/lef_release_spoiled.log; echo "pin comparison passed a spoiled abstract"; exit 1; fi
	@grep "^FAIL" $(MODEL_CHECK_DIR)/lef_release_spoiled.log
	@grep -q "^FAIL  pins:.*sp_req_ready" $(MODEL_CHECK_DIR)/lef_release_spoiled.log && \
	 grep -q "^FAIL  order on the north edge" $(MODEL_CHECK_DIR)/lef_release_spoiled.log && \
	 echo "pin comparison failed the spoiled abstract on the lost pin and the order, as it must"

# The ECO netlist, with scan held off, proved equal to the synthesized
# patched copy.
equivalence-eco:
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_STAGE=release BUILD_DIR=$(BUILD_DIR)

equivalence-eco-spoiled: equivalence-release-spoiled

# The cells that the ECO added, marked on the finished layout
eco-picture: $(B)/finish/$(BLOCK).odb flow/layout_picture.py
	python3 flow/layout_picture.py --def $(B)/finish/$(BLOCK).def $(PICTURE_LEFS) --mark '^eco_' \
	  --width 1000 --out $(B)/finish/$(BLOCK)_eco_cells.png

endif
