# ============================================================================
# ci.mk  --  integration test and sign-off targets
# ============================================================================
include tools/checks.mk

CI_DIR      := $(B)/ci
SIGNOFF_CFG := signoff/$(BLOCK).toml

.PHONY: ci ci-function ci-early check-floorplan check-floorplan-spoiled xcheck targets bank-paths \
        scan-shift signoff

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
# Lock, design description and the testbench's runs. Mutants join once
# every run of the testbench passes.
ci-function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench --out $(CI_DIR)/signoff-function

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

# The check must fail on a copy with one macro turned, two pins swapped and
# one chain listed a flip-flop longer than it is stitched.
check-floorplan-spoiled: cts
	@mkdir -p $(CI_DIR)
	tclsh scripts/spoil_floorplan.tcl $(B)/cts/$(BLOCK).def $(CI_DIR)/spoiled.def
	awk 'BEGIN { FS = OFS = "\t" } $$1 == "3" { $$3 += 1 } { print }' $(B)/cts/scan_chains.tsv \
	  > $(CI_DIR)/spoiled_chains.tsv
	@if $(call floorplan_check,$(CI_DIR)/spoiled.def,cts,$(CI_DIR)/floorplan_spoiled.log,$(CI_DIR)/spoiled_chains.tsv); then \
	  echo "floorplan check passed a spoiled layout"; exit 1; fi
	@grep -q "^FAIL  macro .* orientation R180" $(CI_DIR)/floorplan_spoiled.log && \
	 grep -q "^FAIL  pin order on the north edge" $(CI_DIR)/floorplan_spoiled.log && \
	 grep -q "^FAIL  chain 3 traced" $(CI_DIR)/floorplan_spoiled.log && \
	 echo "floorplan check failed the spoiled layout on orientation, pin order and chain length, as it must"

# ----------------------------------------------------------------------------
# Early sign-off on the placed layout
# ----------------------------------------------------------------------------
ci-early: place
	signoff run $(SIGNOFF_CFG) -D build=$(B) --early $(B)/place/$(BLOCK).def --out $(CI_DIR)/signoff-early

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# No control output unknown after reset, in a four-state simulation.
xcheck:
	tclsh scripts/xcheck/xcheck.tcl -out $(B)/xcheck

# Targets that sign-off does not measure, on the last stage built.
targets:
	tools/targets.sh $(B) $(B)/targets

# Setup slack of each bank's request and return paths at SS.
bank-paths:
	tools/bank_paths.sh $(B) $(B)/bank_paths

# Every chain of the final netlist shifted end to end, in the order that the
# clock tree stage stitched.
scan-shift:
	python3 scripts/scan_shift/scan_shift.py $(B)/finish/$(BLOCK).v $(B)/cts/scan_chains.tsv \
	  --out $(B)/scan_shift

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every stage is rebuilt to the GDS and the views, then the sign-off command
# and the project's own checks run in turn, each to its own log. All of them
# run even when one fails, and the summary gives each verdict.
SIGNOFF_DIR := $(B)/signoff_checks

signoff: gds views power-sources
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; : > $(SIGNOFF_DIR)/summary.txt; \
	signoff run $(SIGNOFF_CFG) -D build=$(B) --out $(B)/signoff > $(SIGNOFF_DIR)/signoff.log 2>&1 || status=1; \
	verdict=$$(grep -E '^SIGNOFF ' $(SIGNOFF_DIR)/signoff.log | tail -1); \
	printf "%-12s %s\n" signoff "$${verdict:-no verdict}" >> $(SIGNOFF_DIR)/summary.txt; \
	for check in scan-shift xcheck targets bank-paths; do \
	  if $(MAKE) --no-print-directory $$check BUILD_DIR=$(BUILD_DIR) > $(SIGNOFF_DIR)/$$check.log 2>&1; then \
	    verdict=PASS; else verdict=FAIL; status=1; fi; \
	  printf "%-12s %s\n" $$check $$verdict >> $(SIGNOFF_DIR)/summary.txt; \
	done; \
	echo "Sign-off of $(B), logs in $(SIGNOFF_DIR)"; cat $(SIGNOFF_DIR)/summary.txt; exit $$status

# ----------------------------------------------------------------------------
# Everything CI runs
# ----------------------------------------------------------------------------
ci: ci-function xcheck place check-floorplan check-floorplan-spoiled ci-early
	@echo "ci: all steps passed"
