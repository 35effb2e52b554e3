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

# ----------------------------------------------------------------------------
# Whole sign-off of both releases
# ----------------------------------------------------------------------------
# Release 1.0 is rebuilt to its GDS, the ECO is applied to it, and the
# sign-off command and the own checks run on both configurations. The
# needs below are the measured peaks of such a run on this 15-core, 47 GB
# machine without swap, with margin (run 20).
# The preflight stops the run before its first stage when either is short.
SIGNOFF_NEED_DISK_GB   ?= 70
SIGNOFF_NEED_MEMORY_GB ?= 40
SIGNOFF_SCHEDULE       ?= sequential
SIGNOFF_RUN_DIR        := $(dir $(B))signoff_run

.PHONY: signoff-preflight
signoff-preflight:
	python3 scripts/measure/preflight.py --folder $(B) --disk-gb $(SIGNOFF_NEED_DISK_GB) \
	  --memory-gb $(SIGNOFF_NEED_MEMORY_GB) --what "make signoff"

# The sign-off command's own process grows to 18 to 25 GB at this size and
# each check it runs beside takes up to 10 GB, so two configurations side by
# side do not fit in 47 GB. They run one after the other with SIGNOFF_JOBS
# checks each, and then the own checks of both builds side by side, one
# check at a time each. SIGNOFF_SCHEDULE = side runs both at once with ECO_SIDE_JOBS
# each, on a machine with the memory for it. The run is sampled throughout
# for its peaks of disk and memory (build/signoff_run).
signoff: signoff-preflight
	@rm -rf $(SIGNOFF_RUN_DIR); mkdir -p $(SIGNOFF_RUN_DIR); : > $(SIGNOFF_RUN_DIR)/steps.tsv
	@python3 scripts/measure/sample_run.py --out $(SIGNOFF_RUN_DIR)/sample --path $(dir $(B)) --path /tmp \
	  --stop-file $(SIGNOFF_RUN_DIR)/stop > $(SIGNOFF_RUN_DIR)/sampler.log 2>&1 & \
	trap 'touch $(SIGNOFF_RUN_DIR)/stop' EXIT; status=0; \
	timed() { label=$$1; shift; start=$$(date +%s); "$$@"; rc=$$?; \
	  printf "%s\t%s\t%s\t%s\n" "$$label" $$start $$(date +%s) $$rc >> $(SIGNOFF_RUN_DIR)/steps.tsv; return $$rc; }; \
	timed "release 1.0 build" $(MAKE) --no-print-directory gds power-sources || exit 1; \
	timed "ECO build" $(ECO_MAKE) gds || exit 1; \
	mkdir -p $(ECO_BUILD); \
	if [ "$(SIGNOFF_SCHEDULE)" = side ]; then \
	  timed "release 1.0 sign-off" $(MAKE) --no-print-directory signoff-level SIGNOFF_JOBS=$(ECO_SIDE_JOBS) \
	    > $(B)/signoff_level.log 2>&1 & released=$$!; \
	  timed "release 1.1 sign-off" $(ECO_MAKE) signoff-level SIGNOFF_JOBS=$(ECO_SIDE_JOBS) \
	    > $(ECO_BUILD)/signoff_level.log 2>&1 & patched=$$!; \
	  wait $$released || status=1; wait $$patched || status=1; \
	else \
	  timed "release 1.0 sign-off" $(MAKE) --no-print-directory signoff-level SIGNOFF_STEPS=run \
	    > $(B)/signoff_level.log 2>&1 || status=1; \
	  timed "release 1.1 sign-off" $(ECO_MAKE) signoff-level SIGNOFF_STEPS=run \
	    > $(ECO_BUILD)/signoff_level.log 2>&1 || status=1; \
	  timed "release 1.0 own checks" $(MAKE) --no-print-directory signoff-level SIGNOFF_STEPS=own \
	    > $(B)/signoff_level_own.log 2>&1 & released=$$!; \
	  timed "release 1.1 own checks" $(ECO_MAKE) signoff-level SIGNOFF_STEPS=own \
	    > $(ECO_BUILD)/signoff_level_own.log 2>&1 || status=1; \
	  wait $$released || status=1; \
	fi; \
	touch $(SIGNOFF_RUN_DIR)/stop; sleep 10; \
	echo "Release build $(B)"; cat $(B)/signoff_checks/summary.txt; \
	echo "ECO build $(ECO_BUILD)"; cat $(ECO_BUILD)/signoff_checks/summary.txt; \
	python3 scripts/measure/stage_times.py $(SIGNOFF_RUN_DIR)/steps.tsv $(B) $(ECO_BUILD) | tee $(SIGNOFF_RUN_DIR)/times.txt; \
	cat $(SIGNOFF_RUN_DIR)/sample/summary.txt; exit $$status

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
# root design.
equivalence-eco:
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_STAGE=release BUILD_DIR=$(BUILD_DIR)

equivalence-eco-spoiled: equivalence-release-spoiled

# The cells that the ECO added, marked on the finished layout
eco-picture: $(B)/finish/$(BLOCK).odb flow/layout_picture.py
	python3 flow/layout_picture.py --def $(B)/finish/$(BLOCK).def $(PICTURE_LEFS) --mark '^eco_' \
	  --width 1000 --out $(B)/finish/$(BLOCK)_eco_cells.png

endif
