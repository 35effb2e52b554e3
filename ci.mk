# ============================================================================
# ci.mk  --  integration test and sign-off targets
# ============================================================================
include tools/checks.mk

CI_DIR      := $(B)/ci
SIGNOFF_CFG ?= signoff/$(BLOCK).toml

.PHONY: signoff-level signoff-preflight ci ci-function bench-ports ci-depth ci-early check-floorplan check-floorplan-spoiled \
        check-route check-route-spoiled xcheck targets targets-spoiled bank-paths check-bank-paths-spoiled scan-shift signoff \
        check-lef check-lef-spoiled check-lef-release check-lef-release-spoiled check-liberty check-liberty-spoiled \
        checksums equivalence-release equivalence-release-spoiled scan-shift-spoiled

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
# Lock, design description, the testbench's runs, their coverage of the
# RTL and the mutants, on a fixed number of cores so that the draw and the
# time repeat.
ci-function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants -j 8 --out $(CI_DIR)/signoff-function

# The testbench at the least store-queue depth, where the queue is full
# most of the time. The workload and conflicts runs are left out, since they
# measure throughput that only 17 entries or more sustain. The count-wrap
# bench runs on both sides of each step in the width of the FAULT_BUS count,
# at 18, where the count first wrapped before its fix, and at the largest
# depth.
CI_DEPTH       := 8
CI_DEPTH_TESTS := random resets reset_cross credits_zero full_queues faults ring_traffic \
                  miss_order binv commit
CI_WRAP_DEPTHS := 15 16 18 31 32 40

ci-depth:
	$(MAKE) --no-print-directory bench-depths BENCH_DEPTHS=$(CI_DEPTH) BENCH_TESTS="$(CI_DEPTH_TESTS)" \
	  BENCH_SIM_DIR=$(CI_DIR)/depth WRAP_DEPTHS="$(CI_WRAP_DEPTHS)"

# The port runs, listed as the second bench of the sign-off configuration,
# in the simulator at the design's own depth.
PORT_TESTS := $(shell python3 -c 'import tomllib; print(" ".join(arg.split("=", 1)[1] for bench in tomllib.load(open("$(SIGNOFF_CFG)", "rb"))["extra_bench"] for arg in bench["plusargs"]))')

bench-ports:
	@test -n "$(PORT_TESTS)" || { echo "bench-ports: no port runs in $(SIGNOFF_CFG)"; exit 1; }
	$(MAKE) --no-print-directory bench-sim BENCH_TESTS="$(PORT_TESTS)" BENCH_SIM_DIR=$(CI_DIR)/ports

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------
# $(call floorplan_check,DEF,STAGE,LOG[,CHAINS])
floorplan_check = CHECK_DEF=$(1) CHECK_STAGE=$(2) CHECK_CHAINS=$(4) \
  $(call layout_check,scripts/check_floorplan.tcl,$(3))

# The clock tree stage stitches the final chains, so its layout is held to
# the scan targets with the chain list that it wrote.
check-floorplan: cts
	@mkdir -p $(CI_DIR)
	@status=0; \
	for stage in floorplan place cts; do \
	  chains=$$([ $$stage = cts ] && echo $(B)/cts/scan_chains.tsv); \
	  $(call floorplan_check,$(B)/$$stage/$(BLOCK).def,$$stage,$(CI_DIR)/floorplan_$$stage.log,$$chains) || status=1; \
	  grep -E "^(FAIL|CHECK)" $(CI_DIR)/floorplan_$$stage.log || { echo "floorplan check of $$stage gave no verdict"; status=1; }; \
	done; exit $$status

# The check must fail on a copy with the die 2.16 um taller and 4.32 um
# wider, one macro turned, two pins swapped and one chain listed a flip-flop
# longer than it is stitched.
check-floorplan-spoiled: cts
	@mkdir -p $(CI_DIR)
	tclsh scripts/spoil_floorplan.tcl $(B)/cts/$(BLOCK).def $(CI_DIR)/spoiled.def
	awk 'BEGIN { FS = OFS = "\t" } $$1 == "3" { $$3 += 1 } { print }' $(B)/cts/scan_chains.tsv \
	  > $(CI_DIR)/spoiled_chains.tsv
	@if $(call floorplan_check,$(CI_DIR)/spoiled.def,cts,$(CI_DIR)/floorplan_spoiled.log,$(CI_DIR)/spoiled_chains.tsv); then \
	  echo "floorplan check passed a spoiled layout"; exit 1; fi
	@grep -E "^(FAIL|CHECK)" $(CI_DIR)/floorplan_spoiled.log | cut -c1-160
	@grep -q "^FAIL  outline .* frozen at" $(CI_DIR)/floorplan_spoiled.log && \
	 grep -q "^FAIL  macro .* orientation R180" $(CI_DIR)/floorplan_spoiled.log && \
	 grep -q "^FAIL  pin order on the north edge" $(CI_DIR)/floorplan_spoiled.log && \
	 grep -q "^FAIL  chain 3 traced" $(CI_DIR)/floorplan_spoiled.log && \
	 echo "floorplan check failed the spoiled layout on outline, orientation, pin order and chain length, as it must"

# ----------------------------------------------------------------------------
# Route targets
# ----------------------------------------------------------------------------
# $(call route_check,BUILD,PENDING,OUT,LOG)
route_check = CHECK_BUILD=$(1) CHECK_PENDING=$(2) CHECK_OUT=$(3) \
  CHECK_SDC_WARNINGS='$(layout_sdc_warnings)' $(call layout_check,scripts/check_route.tcl,$(4))

# Router DRC and slack misses pass only where signoff/pending lists them.
check-route: route
	@mkdir -p $(CI_DIR)
	@status=0; \
	$(call route_check,$(B),signoff/pending,$(CI_DIR)/route_check,$(CI_DIR)/route_check.log) || status=1; \
	grep -E "^(FAIL|open|CHECK)" $(CI_DIR)/route_check.log || { echo "route check gave no verdict"; status=1; }; \
	grep -qE "^CHECK (PASS|OPEN)" $(CI_DIR)/route_check.log || status=1; \
	exit $$status

# The check must fail on a copy of the routed stage with a macro turned, a
# net stripped, a flip-flop off its clock, a cell off its supply, a
# constraint warning, one more router violation and a negative setup and
# hold slack. The pending rows of the route are replaced by the spoil's own,
# which list the router violations and the hold slack at figures better
# than the copy's, and leave the setup slack unlisted.
check-route-spoiled: route
	@mkdir -p $(CI_DIR)
	CHECK_BUILD=$(B) SPOIL_OUT=$(CI_DIR)/spoiled_route \
	  $(call layout_check,scripts/spoil_route.tcl,$(CI_DIR)/spoil_route.log)
	{ grep -v '^route_' signoff/pending; cat $(CI_DIR)/spoiled_route/pending; } > $(CI_DIR)/spoiled_pending
	@if $(call route_check,$(CI_DIR)/spoiled_route,$(CI_DIR)/spoiled_pending,$(CI_DIR)/route_check_spoiled,$(CI_DIR)/route_check_spoiled.log); then \
	  echo "route check passed a spoiled layout"; exit 1; fi
	@grep -E "^(FAIL|CHECK)" $(CI_DIR)/route_check_spoiled.log
	@for item in "constraint warnings" "router DRC .* worse than" "setup_wns_ps" "hold_wns_ps .* worse than" \
	             "without a clock" "macros on grid" "supply pins off" "unrouted nets"; do \
	  grep -q "^FAIL  .*$$item" $(CI_DIR)/route_check_spoiled.log || \
	    { echo "route check missed the spoiled item: $$item"; exit 1; }; \
	done; echo "route check failed the spoiled layout on every spoiled item, as it must"

# ----------------------------------------------------------------------------
# Early sign-off on the placed layout
# ----------------------------------------------------------------------------
ci-early: place
	signoff run $(SIGNOFF_CFG) -D build=$(B) --early $(B)/place/$(BLOCK).def --out $(CI_DIR)/signoff-early

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# No control output unknown after reset, in a four-state simulation.
XCHECK_ARGS ?=
xcheck:
	tclsh scripts/xcheck/xcheck.tcl $(XCHECK_ARGS) -out $(B)/xcheck

# Targets that sign-off does not measure, on the last stage built.
targets:
	tools/targets.sh $(B) $(B)/targets

# The targets must fail on a copy of the last stage built with the root
# buffer of clk moved from SLVT to RVT.
targets-spoiled:
	@mkdir -p $(B)/targets_spoiled
	SPOIL_BUILD=$(B) SPOIL_OUT=$(B)/targets_spoiled/build \
	  $(call layout_check,scripts/targets/spoil_tree.tcl,$(B)/targets_spoiled/spoil.log)
	@grep "^spoil:" $(B)/targets_spoiled/spoil.log
	@if tools/targets.sh $(B)/targets_spoiled/build $(B)/targets_spoiled/out > $(B)/targets_spoiled/targets.out 2>&1; then \
	  cat $(B)/targets_spoiled/targets.out; echo "targets passed a spoiled layout"; exit 1; fi
	@grep -E "MISS|^TARGETS" $(B)/targets_spoiled/targets.out
	@grep -qE "^targets_clock_flavour +clock tree cells off SLVT +- +1 +0 +MISS" $(B)/targets_spoiled/targets.out && \
	 echo "targets failed the spoiled layout on the clk root buffer off SLVT, as it must"

# ----------------------------------------------------------------------------
# Timing of the final layout as sign-off reads it
# ----------------------------------------------------------------------------
# Each session reads the layout that sign-off exported and the parasitics
# that it extracted, with one corner loaded. They come from a run of the
# parasitics check alone, ahead of the whole run, so that the views that
# the whole run compares are built first.
TIMING_DIR     := $(B)/timing
TIMING_THREADS ?= 2
timing_lib_dir := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# $(call timing_liberty,CORNER): cell libraries of the corner, the macro last
timing_liberty = $(foreach flavour,LVT RVT SLVT,$(TIMING_DIR)/liberty/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib \
                   $(foreach group,INVBUF_%_$(1)_nldm_220122 SIMPLE_%_$(1)_nldm_211120 AO_%_$(1)_nldm_211120 OA_%_$(1)_nldm_211120, \
                     $(wildcard $(timing_lib_dir)/asap7sc7p5t_$(subst %,$(flavour),$(group)).lib*))) \
                 $(timing_lib_dir)/fakeram7_64x256.lib

.PRECIOUS: $(TIMING_DIR)/liberty/%.lib

$(TIMING_DIR)/liberty/%.lib: scripts/timing/clock_gate_liberty.awk
	@mkdir -p $(dir $@)
	zcat -f $(timing_lib_dir)/$*.lib | awk -f $< > $@

# $(call timing_session,SCRIPT,CORNER,SDC,LOG)
timing_session = TIMING_ODB=$(SIGNOFF_OUT)/layout/final.odb TIMING_SPEF=$(SIGNOFF_OUT)/parasitics/$(2).spef \
  TIMING_LIBERTY="$(strip $(call timing_liberty,$(2)))" TIMING_SDC=$(3) TIMING_ROOT=$(CURDIR) \
  openroad -no_splash -no_init -threads $(TIMING_THREADS) -exit $(1) > $(4) 2>&1

$(SIGNOFF_OUT)/layout/final.odb $(foreach corner,SS TT FF,$(SIGNOFF_OUT)/parasitics/$(corner).spef) &: \
    $(B)/finish/$(BLOCK).def $(B)/finish/$(BLOCK).gds
	signoff run $(SIGNOFF_CFG) -D build=$(B) $(SIGNOFF_VARS) --only parasitics -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) \
	  > $(B)/signoff-parasitics.log 2>&1 || { tail -20 $(B)/signoff-parasitics.log; exit 1; }
	@for file in $(SIGNOFF_OUT)/layout/final.odb $(foreach corner,SS TT FF,$(SIGNOFF_OUT)/parasitics/$(corner).spef); do \
	  test -s $$file || { echo "parasitics: $$file was not written"; exit 1; }; done

# ----------------------------------------------------------------------------
# Bank paths
# ----------------------------------------------------------------------------
# Setup slack of every stage of each macro's request and return paths at SS,
# and the cycles from pin to pin.
BANK_PATHS_DIR := $(B)/bank_paths

$(BANK_PATHS_DIR)/bank_paths.tsv: $(SIGNOFF_OUT)/layout/final.odb $(SIGNOFF_OUT)/parasitics/SS.spef \
                                  $(call timing_liberty,SS) scripts/bank_paths/bank_paths.tcl \
                                  scripts/timing/session.tcl $(SDC_FILES)
	@mkdir -p $(BANK_PATHS_DIR)
	rm -f $@.new
	BANK_PATHS_TABLE=$@.new $(call timing_session,scripts/bank_paths/bank_paths.tcl,SS,constraints/$(BLOCK)_func.sdc,$(BANK_PATHS_DIR)/bank_paths.log)
	mv $@.new $@

bank-paths: $(BANK_PATHS_DIR)/bank_paths.tsv
	@tclsh scripts/bank_paths/bank_table.tcl $< > $(BANK_PATHS_DIR)/bank_paths.rpt 2>&1; status=$$?; \
	cat $(BANK_PATHS_DIR)/bank_paths.rpt; exit $$status

# The table must fail on a copy in which one macro has lost its return
# figures and another takes eight cycles.
check-bank-paths-spoiled: $(BANK_PATHS_DIR)/bank_paths.tsv
	awk 'BEGIN { FS = OFS = "\t" } NR == 2 { $$4 = "" } NR == 3 { $$3 = "100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0"; $$4 = "100.0" } { print }' $< \
	  > $(BANK_PATHS_DIR)/spoiled.tsv
	@if tclsh scripts/bank_paths/bank_table.tcl $(BANK_PATHS_DIR)/spoiled.tsv > $(BANK_PATHS_DIR)/spoiled.rpt 2>&1; then \
	  echo "bank path table passed a spoiled input"; exit 1; fi
	@grep "^FAIL" $(BANK_PATHS_DIR)/spoiled.rpt
	@grep -q "^FAIL  .* has no figure" $(BANK_PATHS_DIR)/spoiled.rpt && \
	 grep -q "^FAIL  .* takes 8 cycles" $(BANK_PATHS_DIR)/spoiled.rpt && \
	 echo "bank path table failed the spoiled input on the missing figure and the eight cycles, as it must"

# Every chain of the final netlist shifted end to end, in the order that the
# clock tree stage stitched.
scan-shift:
	python3 scripts/scan_shift/scan_shift.py $(B)/finish/$(BLOCK).v $(B)/cts/scan_chains.tsv \
	  --out $(B)/scan_shift

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
RELEASE_NETLIST := $(B)/finish/$(BLOCK).v
RELEASE_GDS     := $(B)/finish/$(BLOCK).gds
MODEL_CHECK_DIR := $(B)/model_check
model_view_SS   := slow
model_view_FF   := fast

.PRECIOUS: $(MODEL_CHECK_DIR)/%/inputs.done

# Every port once, on its edge and layer, and the north edge in the
# interface order.
check-lef: $(VIEW_DIR)/views.done
	tclsh scripts/views/check_lef.tcl $(VIEW_DIR)/$(BLOCK).lef $(RELEASE_NETLIST)

# The check must fail on a copy with a pin lost, a pin off its layers and
# two neighbours swapped.
check-lef-spoiled: $(VIEW_DIR)/views.done
	@mkdir -p $(MODEL_CHECK_DIR)
	tclsh scripts/views/spoil_lef.tcl $(VIEW_DIR)/$(BLOCK).lef $(MODEL_CHECK_DIR)/spoiled.lef
	@if tclsh scripts/views/check_lef.tcl $(MODEL_CHECK_DIR)/spoiled.lef $(RELEASE_NETLIST) > $(MODEL_CHECK_DIR)/lef_spoiled.log; then \
	  cat $(MODEL_CHECK_DIR)/lef_spoiled.log; echo "LEF check passed a spoiled abstract"; exit 1; fi
	@grep "^FAIL" $(MODEL_CHECK_DIR)/lef_spoiled.log
	@grep -q "^FAIL  .*missing: 1 sp_req_ready" $(MODEL_CHECK_DIR)/lef_spoiled.log && \
	 grep -q "^FAIL  each pin on its edge .*ring_in_valid" $(MODEL_CHECK_DIR)/lef_spoiled.log && \
	 grep -q "^FAIL  .*interface order .*lp0_req_id" $(MODEL_CHECK_DIR)/lef_spoiled.log && \
	 echo "LEF check failed the spoiled abstract on the lost pin, the layer and the order, as it must"

# The abstract keeps every pin of release 1.0's, committed in views/, in the
# same order and with the same shapes.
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

# Each corner's model is timed as the parent will time it, and the layout
# as sign-off times it, one session each.
$(MODEL_CHECK_DIR)/%/inputs.done: $(VIEW_DIR)/views.done scripts/views/liberty_ports.tcl scripts/views/model_check_inputs.tcl
	@mkdir -p $(dir $@)
	tclsh scripts/views/liberty_ports.tcl $(VIEW_DIR)/$(BLOCK)_$(model_view_$*).lib $(dir $@)ports.tsv
	tclsh scripts/views/model_check_inputs.tcl $(dir $@)ports.tsv constraints/$(BLOCK)_func.sdc \
	  constraints/$(BLOCK)_common.sdc $(dir $@)
	touch $@

$(MODEL_CHECK_DIR)/%/layout.tsv: $(MODEL_CHECK_DIR)/%/inputs.done $(SIGNOFF_OUT)/layout/final.odb \
                                 $(SIGNOFF_OUT)/parasitics/%.spef $(call timing_liberty,%) \
                                 scripts/views/model_check.tcl scripts/timing/session.tcl
	MODEL_CHECK_ROLE=layout MODEL_CHECK_OUT=$@.new \
	  $(call timing_session,scripts/views/model_check.tcl,$*,$(abspath $(VIEW_DIR))/model_sdc/$(BLOCK)_func.sdc,$(dir $@)layout.log)
	mv $@.new $@

$(MODEL_CHECK_DIR)/%/model.tsv: $(MODEL_CHECK_DIR)/%/inputs.done scripts/views/model_check.tcl
	MODEL_CHECK_ROLE=model MODEL_CHECK_OUT=$@.new MODEL_CHECK_LIBERTY=$(VIEW_DIR)/$(BLOCK)_$(model_view_$*).lib \
	  sta -no_init -exit scripts/views/model_check.tcl > $(dir $@)model.log 2>&1
	mv $@.new $@

check-liberty: $(foreach corner,SS FF,$(MODEL_CHECK_DIR)/$(corner)/layout.tsv $(MODEL_CHECK_DIR)/$(corner)/model.tsv)
	@status=0; for corner in SS FF; do \
	  tclsh scripts/views/check_model.tcl $$corner $(RELEASE_NETLIST) $(MODEL_CHECK_DIR)/$$corner/ports.tsv \
	    $(MODEL_CHECK_DIR)/$$corner/layout.tsv $(MODEL_CHECK_DIR)/$$corner/model.tsv || status=1; \
	done; exit $$status

# The check must fail on the typical model given as the SS one, with one
# port renamed.
check-liberty-spoiled: $(MODEL_CHECK_DIR)/SS/layout.tsv
	@mkdir -p $(MODEL_CHECK_DIR)/spoiled
	sed -e 's/"lp0_resp_valid"/"lp0_resp_spare"/' $(VIEW_DIR)/$(BLOCK)_typical.lib > $(MODEL_CHECK_DIR)/spoiled/model.lib
	tclsh scripts/views/liberty_ports.tcl $(MODEL_CHECK_DIR)/spoiled/model.lib $(MODEL_CHECK_DIR)/spoiled/ports.tsv
	tclsh scripts/views/model_check_inputs.tcl $(MODEL_CHECK_DIR)/spoiled/ports.tsv constraints/$(BLOCK)_func.sdc \
	  constraints/$(BLOCK)_common.sdc $(MODEL_CHECK_DIR)/spoiled
	MODEL_CHECK_ROLE=model MODEL_CHECK_OUT=$(MODEL_CHECK_DIR)/spoiled/model.tsv MODEL_CHECK_LIBERTY=$(MODEL_CHECK_DIR)/spoiled/model.lib \
	  sta -no_init -exit scripts/views/model_check.tcl > $(MODEL_CHECK_DIR)/spoiled/model.log 2>&1
	@if tclsh scripts/views/check_model.tcl SS $(RELEASE_NETLIST) $(MODEL_CHECK_DIR)/spoiled/ports.tsv \
	    $(MODEL_CHECK_DIR)/SS/layout.tsv $(MODEL_CHECK_DIR)/spoiled/model.tsv > $(MODEL_CHECK_DIR)/spoiled/check.log; then \
	  cat $(MODEL_CHECK_DIR)/spoiled/check.log; echo "model check passed a spoiled model"; exit 1; fi
	@grep "^FAIL" $(MODEL_CHECK_DIR)/spoiled/check.log
	@grep -q "^FAIL  .*missing: 1 lp0_resp_valid" $(MODEL_CHECK_DIR)/spoiled/check.log && \
	 grep -q "^FAIL  every figure within" $(MODEL_CHECK_DIR)/spoiled/check.log && \
	 echo "model check failed the spoiled model on the lost port and its figures, as it must"

# The released netlist, with scan held off, proved equal to the RTL, and
# every chain of it shifted end to end (scan-shift).
equivalence-release:
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_STAGE=release BUILD_DIR=$(BUILD_DIR)

# The proof must find the difference in a copy of the released netlist with
# lp0_resp_valid inverted, and name that port. Only a difference counts, not
# a proof that ends without an answer.
equivalence-release-spoiled: $(RELEASE_NETLIST)
	@mkdir -p $(B)/equivalence_spoiled
	tclsh scripts/equivalence/spoil_outputs.tcl $(RELEASE_NETLIST) $(B)/equivalence_spoiled/released.v
	@if $(MAKE) --no-print-directory equivalence EQUIVALENCE_STAGE=release BUILD_DIR=$(BUILD_DIR) \
	    EQUIVALENCE_RELEASE_NETLIST=$(B)/equivalence_spoiled/released.v EQUIVALENCE_DIR=$(B)/equivalence_spoiled/proof \
	    > $(B)/equivalence_spoiled/check.log 2>&1; then \
	  cat $(B)/equivalence_spoiled/check.log; echo "equivalence passed a spoiled netlist"; exit 1; fi
	@grep -E "Verdict|equivalence: (FAIL|difference)" $(B)/equivalence_spoiled/check.log | cut -c1-200
	@grep -q "equivalence: FAIL, exit 1 " $(B)/equivalence_spoiled/check.log && \
	 grep -qx "equivalence: difference at lp0_resp_valid" $(B)/equivalence_spoiled/check.log && \
	 echo "equivalence found the difference at lp0_resp_valid in the spoiled netlist, as it must"

# The shift must fail on a copy of the released netlist with one scan input
# cut.
scan-shift-spoiled: $(RELEASE_NETLIST)
	@mkdir -p $(B)/scan_shift_spoiled
	python3 scripts/scan_shift/spoil_netlist.py cut $(RELEASE_NETLIST) $(B)/scan_shift_spoiled/released.v
	@if python3 scripts/scan_shift/scan_shift.py $(B)/scan_shift_spoiled/released.v $(B)/cts/scan_chains.tsv \
	    --out $(B)/scan_shift_spoiled > $(B)/scan_shift_spoiled/check.log 2>&1; then \
	  cat $(B)/scan_shift_spoiled/check.log; echo "scan shift passed a spoiled netlist"; exit 1; fi
	@grep -E "FAIL" $(B)/scan_shift_spoiled/check.log | head -5
	@echo "scan shift failed the spoiled netlist, as it must"

# Sums of the views that the release notes give
checksums: $(RELEASE_GDS) $(VIEW_DIR)/views.done
	@cd $(B) && sha256sum finish/$(BLOCK).gds finish/$(BLOCK).v views/$(BLOCK).lef \
	  $(foreach corner,$(VIEW_CORNERS),views/$(BLOCK)_$(corner).lib) $(foreach mode,$(VIEW_MODES),views/$(BLOCK)_$(mode).sdc)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every stage is rebuilt to the GDS and the views, then the sign-off command
# and the project's own checks run in turn, each to its own log. All of them
# run even when one fails, and the summary gives each verdict.
SIGNOFF_DIR := $(B)/signoff_checks

# In run 20 the command's own process reached 25.0 GB and each check beside
# it up to 9.6 GB, and four at a time kept the machine under 33.0 GB.
SIGNOFF_JOBS ?= 4

# Extra options of the whole run, such as --record
SIGNOFF_ARGS ?=

# The frozen check compares the layout with release 1.1's finished one,
# built in the release tree (releases/releases.mk).
SIGNOFF_VARS = -D release=$(RELEASE_BUILD)/vallenar_lsu_eco

# The views are timed with the parasitics that sign-off extracts, so they
# are built from a run of its parasitics check first, and the whole run
# then compares the committed views with them.
SIGNOFF_NEEDS      := gds power-sources
SIGNOFF_OWN_CHECKS := scan-shift xcheck targets bank-paths check-lef check-lef-release check-liberty \
                      equivalence-release

signoff-level: $(SIGNOFF_NEEDS)
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; : > $(SIGNOFF_DIR)/summary.txt; : > $(SIGNOFF_DIR)/times.tsv; \
	start=$$(date +%s); \
	if $(MAKE) --no-print-directory views BUILD_DIR=$(BUILD_DIR) > $(SIGNOFF_DIR)/views.log 2>&1; then \
	  verdict=PASS; else verdict=FAIL; status=1; fi; \
	printf "%-12s %s\n" views $$verdict >> $(SIGNOFF_DIR)/summary.txt; \
	printf "views\t%s\t%s\t%s\n" $$start $$(date +%s) $$status >> $(SIGNOFF_DIR)/times.tsv; \
	start=$$(date +%s); \
	signoff run $(SIGNOFF_CFG) -D build=$(B) $(SIGNOFF_VARS) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(B)/signoff > $(SIGNOFF_DIR)/signoff.log 2>&1; \
	rc=$$?; [ $$rc -eq 0 ] || status=1; \
	printf "signoff\t%s\t%s\t%s\n" $$start $$(date +%s) $$rc >> $(SIGNOFF_DIR)/times.tsv; \
	verdict=$$(grep -E '^SIGNOFF ' $(SIGNOFF_DIR)/signoff.log | tail -1); \
	printf "%-12s %s\n" signoff "$${verdict:-no verdict}" >> $(SIGNOFF_DIR)/summary.txt; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check BUILD_DIR=$(BUILD_DIR) > $(SIGNOFF_DIR)/$$check.log 2>&1; then \
	    verdict=PASS; rc=0; else verdict=FAIL; rc=1; status=1; fi; \
	  printf "%-12s %s\n" $$check $$verdict >> $(SIGNOFF_DIR)/summary.txt; \
	  printf "%s\t%s\t%s\t%s\n" $$check $$start $$(date +%s) $$rc >> $(SIGNOFF_DIR)/times.tsv; \
	done; \
	echo "Sign-off of $(B), logs in $(SIGNOFF_DIR)"; cat $(SIGNOFF_DIR)/summary.txt; exit $$status

# The preflight stops the run before its first stage when the disk or the
# memory is short. The needs are those that run 20 measured for two whole
# sign-off runs, one after the other (33.0 GB of memory and 24.2 GB of disk
# at the peaks), with margin. A run of release 1.2 alone has one sign-off
# run, and its needs stand until a release run of it measures them.
SIGNOFF_NEED_DISK_GB   ?= 70
SIGNOFF_NEED_MEMORY_GB ?= 40
SIGNOFF_RUN_DIR        := $(dir $(B))signoff_run

signoff-preflight:
	python3 scripts/measure/preflight.py --folder $(B) --disk-gb $(SIGNOFF_NEED_DISK_GB) \
	  --memory-gb $(SIGNOFF_NEED_MEMORY_GB) --what "make signoff"

# make signoff signs off release 1.2, the root design, alone. Release 1.1's
# layout is rebuilt in the release tree first, since the frozen check starts
# from its finished DEF, and both GDS files of the tree are held to the
# release notes' sums. The run is sampled throughout for its peaks of disk
# and memory (build/signoff_run).
signoff: signoff-preflight
	@rm -rf $(SIGNOFF_RUN_DIR); mkdir -p $(SIGNOFF_RUN_DIR); : > $(SIGNOFF_RUN_DIR)/steps.tsv
	@python3 scripts/measure/sample_run.py --out $(SIGNOFF_RUN_DIR)/sample --path $(dir $(B)) --path /tmp \
	  --stop-file $(SIGNOFF_RUN_DIR)/stop > $(SIGNOFF_RUN_DIR)/sampler.log 2>&1 & \
	trap 'touch $(SIGNOFF_RUN_DIR)/stop' EXIT; status=0; \
	timed() { label=$$1; shift; start=$$(date +%s); "$$@"; rc=$$?; \
	  printf "%s\t%s\t%s\t%s\n" "$$label" $$start $$(date +%s) $$rc >> $(SIGNOFF_RUN_DIR)/steps.tsv; return $$rc; }; \
	timed "release 1.1 layout" $(MAKE) --no-print-directory release-1.1-layout BUILD_DIR=$(BUILD_DIR) || exit 1; \
	timed "release 1.2 build" $(MAKE) --no-print-directory gds power-sources BUILD_DIR=$(BUILD_DIR) || exit 1; \
	timed "release 1.2 sign-off" $(MAKE) --no-print-directory signoff-level BUILD_DIR=$(BUILD_DIR) \
	  > $(B)/signoff_level.log 2>&1 || status=1; \
	touch $(SIGNOFF_RUN_DIR)/stop; sleep 10; \
	echo "Release 1.2, build $(B)"; cat $(SIGNOFF_DIR)/summary.txt; \
	python3 scripts/measure/stage_times.py $(SIGNOFF_RUN_DIR)/steps.tsv "release 1.2=$(B)" \
	  "release 1.0=$(RELEASE_BUILD)/vallenar_lsu" "release 1.1=$(RELEASE_BUILD)/vallenar_lsu_eco" \
	  | tee $(SIGNOFF_RUN_DIR)/times.txt; \
	cat $(SIGNOFF_RUN_DIR)/sample/summary.txt; exit $$status

# ----------------------------------------------------------------------------
# Everything CI runs
# ----------------------------------------------------------------------------
# The release tree's checks come first, since they take seconds and fail
# on every root change whose patch was not regenerated. The equivalence
# proof takes the netlist of the route stage, the last that CI builds.
ci: release-tree release-tree-spoiled release-source-spoiled eco-bench-release ci-function bench-ports ci-depth xcheck \
    place check-floorplan check-floorplan-spoiled ci-early route check-route check-route-spoiled equivalence \
    equivalence-copies-spoiled
	@echo "ci: all steps passed"
