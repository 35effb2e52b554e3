# ============================================================================
# ci.mk  --  integration test and sign-off targets
# ============================================================================
include tools/checks.mk

CI_DIR      := $(B)/ci
SIGNOFF_CFG := signoff/$(BLOCK).toml

.PHONY: ci ci-function ci-early check-floorplan check-floorplan-spoiled xcheck targets bank-paths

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
# $(call floorplan_check,DEF,STAGE,LOG)
floorplan_check = CHECK_DEF=$(1) CHECK_STAGE=$(2) $(call layout_check,scripts/check_floorplan.tcl,$(3))

check-floorplan: place
	@mkdir -p $(CI_DIR)
	@status=0; \
	for stage in floorplan place; do \
	  $(call floorplan_check,$(B)/$$stage/$(BLOCK).def,$$stage,$(CI_DIR)/floorplan_$$stage.log) || status=1; \
	  grep -E "^(FAIL|CHECK)" $(CI_DIR)/floorplan_$$stage.log || { echo "floorplan check of $$stage gave no verdict"; status=1; }; \
	done; exit $$status

# The check must fail on a copy with one macro turned and two pins swapped.
check-floorplan-spoiled: place
	@mkdir -p $(CI_DIR)
	tclsh scripts/spoil_floorplan.tcl $(B)/place/$(BLOCK).def $(CI_DIR)/spoiled.def
	@if $(call floorplan_check,$(CI_DIR)/spoiled.def,place,$(CI_DIR)/floorplan_spoiled.log); then \
	  echo "floorplan check passed a spoiled layout"; exit 1; fi
	@grep -q "^FAIL  macro .* orientation R180" $(CI_DIR)/floorplan_spoiled.log && \
	 grep -q "^FAIL  pin order on the north edge" $(CI_DIR)/floorplan_spoiled.log && \
	 echo "floorplan check failed the spoiled layout on orientation and pin order, as it must"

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

# ----------------------------------------------------------------------------
# Everything CI runs
# ----------------------------------------------------------------------------
ci: ci-function xcheck place check-floorplan check-floorplan-spoiled ci-early
	@echo "ci: all steps passed"
