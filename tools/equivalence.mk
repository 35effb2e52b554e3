# ============================================================================
# equivalence.mk  --  eqcheck of the last layout netlist against the RTL
# ============================================================================
EQUIVALENCE_STAGE   ?= route
EQUIVALENCE_BUDGET  ?= 1800
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_DIR     ?= $(B)/equivalence$(if $(filter release,$(EQUIVALENCE_STAGE)),_release)
EQUIVALENCE_RELEASE_NETLIST ?= $(B)/finish/$(BLOCK).v
EQUIVALENCE_INPUTS  := $(EQUIVALENCE_DIR)/inputs
EQUIVALENCE_RTL     := $(RTL_FILES)

# Slow-corner Liberty of the three flavours and the SRAM, as synthesis reads them
equivalence_lib_dir := $(FLOW_HOME)/platforms/asap7/lib/NLDM
equivalence_groups  := SEQ_%_SS_nldm_220123 INVBUF_%_SS_nldm_220122 SIMPLE_%_SS_nldm_211120 \
                       AO_%_SS_nldm_211120 OA_%_SS_nldm_211120
equivalence_liberty := $(foreach flavour,LVT RVT SLVT,$(foreach group,$(equivalence_groups), \
                         $(wildcard $(equivalence_lib_dir)/asap7sc7p5t_$(subst %,$(flavour),$(group)).lib*))) \
                       $(equivalence_lib_dir)/fakeram7_64x256.lib
equivalence_comma   := ,
equivalence_empty   :=
equivalence_space   := $(equivalence_empty) $(equivalence_empty)

.PHONY: equivalence

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The reference has no scan outputs, since the RTL ties them off and the
# layout stitches them. --hierarchical sweeps logic that nothing reads, as
# synthesis does. Without it a macro whose outputs synthesis left unread
# finds no partner, and the proof ends with no answer.
# The synthesis stamp holds the store-queue depth, so a new depth writes a
# new reference.
$(EQUIVALENCE_INPUTS)/ref.v: $(EQUIVALENCE_RTL) tools/equivalence.mk $(B)/synth/inputs.sha
	@mkdir -p $(EQUIVALENCE_INPUTS)
	gatesyn ref --top $(BLOCK) $(addprefix --lib ,$(equivalence_liberty)) -G SQ_DEPTH=$(SQ_DEPTH) \
	  --hierarchical --remove-port scan_out --findings $(EQUIVALENCE_INPUTS)/findings.txt \
	  -o $@ $(EQUIVALENCE_RTL) > $(EQUIVALENCE_DIR)/ref.log 2>&1

# EQUIVALENCE_STAGE=synth proves the synthesized netlist instead, and
# EQUIVALENCE_STAGE=release the netlist handed over, without its taps and
# fill.
ifeq ($(EQUIVALENCE_STAGE),synth)
$(EQUIVALENCE_INPUTS)/stage.v: $(B)/synth/$(BLOCK).v
	@mkdir -p $(EQUIVALENCE_INPUTS)
	cp $< $@
else ifeq ($(EQUIVALENCE_STAGE),release)
$(EQUIVALENCE_INPUTS)/stage.v: $(EQUIVALENCE_RELEASE_NETLIST) scripts/equivalence/remove_physical.tcl \
                               scripts/equivalence/write_netlist.tcl
	@mkdir -p $(EQUIVALENCE_INPUTS)
	tclsh scripts/equivalence/remove_physical.tcl $< $(EQUIVALENCE_INPUTS)/released.v
	EQUIVALENCE_VERILOG=$(EQUIVALENCE_INPUTS)/released.v EQUIVALENCE_LEFS="$(GDS_LEFS)" \
	  EQUIVALENCE_LIBERTY="$(equivalence_liberty)" EQUIVALENCE_NETLIST=$@ \
	  laypnr -threads 1 -no_splash -exit -log $(EQUIVALENCE_DIR)/write_netlist.log scripts/equivalence/write_netlist.tcl
else
$(EQUIVALENCE_INPUTS)/stage.v: $(B)/$(EQUIVALENCE_STAGE)/$(BLOCK).odb scripts/equivalence/write_netlist.tcl
	@mkdir -p $(EQUIVALENCE_INPUTS)
	EQUIVALENCE_DB=$< EQUIVALENCE_LIBERTY="$(equivalence_liberty)" EQUIVALENCE_NETLIST=$@ laypnr -threads 1 -no_splash -exit \
	  -log $(EQUIVALENCE_DIR)/write_netlist.log scripts/equivalence/write_netlist.tcl
endif

# The fold of the clock gate copies must stop on a copy whose enable is not
# its gate's.
.PHONY: equivalence-copies-spoiled
equivalence-copies-spoiled: $(B)/route/$(BLOCK).odb scripts/equivalence/write_netlist.tcl scripts/equivalence/spoil_copy.tcl
	@mkdir -p $(EQUIVALENCE_DIR)/spoiled
	EQUIVALENCE_DB=$< EQUIVALENCE_SPOILED_DB=$(EQUIVALENCE_DIR)/spoiled/$(BLOCK).odb laypnr -threads 1 -no_splash -exit \
	  -log $(EQUIVALENCE_DIR)/spoiled/spoil.log scripts/equivalence/spoil_copy.tcl > /dev/null
	@if EQUIVALENCE_DB=$(EQUIVALENCE_DIR)/spoiled/$(BLOCK).odb EQUIVALENCE_LIBERTY="$(equivalence_liberty)" \
	  EQUIVALENCE_NETLIST=$(EQUIVALENCE_DIR)/spoiled/stage.v \
	  laypnr -threads 1 -no_splash -exit -log $(EQUIVALENCE_DIR)/spoiled/write_netlist.log \
	  scripts/equivalence/write_netlist.tcl > /dev/null 2>&1; then \
	  echo "equivalence: the fold took a gate copy on a wrong enable"; exit 1; fi
	@grep -h "^spoil:" $(EQUIVALENCE_DIR)/spoiled/spoil.log
	@grep -q "has its ENA from" $(EQUIVALENCE_DIR)/spoiled/write_netlist.log && \
	 echo "equivalence: the fold stopped on the gate copy with a wrong enable, as it must"

$(EQUIVALENCE_INPUTS)/netlist.v: $(EQUIVALENCE_INPUTS)/stage.v scripts/equivalence/remove_ports.tcl
	tclsh scripts/equivalence/remove_ports.tcl $< $@ $(BLOCK) scan_out

# The synthesis stages guide the search. The checker refuses inputs behind a
# symbolic link, so they are copied.
$(EQUIVALENCE_INPUTS)/stages.copied: $(B)/synth/$(BLOCK).v
	@test -d $(B)/synth/stages || { echo "equivalence: no synthesis stages in $(B)/synth"; exit 1; }
	rm -rf $(EQUIVALENCE_INPUTS)/stages
	cp -rL $(B)/synth/stages $(EQUIVALENCE_INPUTS)/stages
	touch $@

$(EQUIVALENCE_DIR)/job.yaml: tools/equivalence.yaml $(EQUIVALENCE_INPUTS)/ref.v
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIVALENCE_INPUTS)/findings.txt; then golden_x=dont_care; fi; \
	sed -e 's|@TOP@|$(BLOCK)|' \
	    -e "s|@LIBERTY@|$(subst $(equivalence_space),$(equivalence_comma) ,$(strip $(patsubst %,'%',$(equivalence_liberty))))|" \
	    -e "s|@GOLDEN_X@|$$golden_x|" -e 's|@BUDGET@|$(EQUIVALENCE_BUDGET)|' \
	    -e 's|@THREADS@|$(EQUIVALENCE_THREADS)|' $< > $@

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# Only exit 0 is a proof. A difference (1), no answer within the budget (2)
# and a refused input (3 to 5) all fail. Each difference is printed with the
# reference's name of the point, so that a spoiled run can be held to it.
equivalence_differences := import json; \
  [print("equivalence: difference at", point["golden"]) for point in json.load(open("report.json"))["comparison"]["differences"]]

equivalence: $(EQUIVALENCE_DIR)/job.yaml $(EQUIVALENCE_INPUTS)/netlist.v $(EQUIVALENCE_INPUTS)/stages.copied
	@cd "$$(readlink -f $(EQUIVALENCE_DIR))" && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log || tail -5 run.log; \
	  if [ $$status -eq 1 ]; then python3 -c '$(equivalence_differences)'; fi; \
	  if [ $$status -ne 0 ]; then \
	    echo "equivalence: FAIL, exit $$status from the $(EQUIVALENCE_STAGE) netlist, see $(EQUIVALENCE_DIR)/run.log"; exit 1; \
	  fi; echo "equivalence: PASS, $(EQUIVALENCE_STAGE) netlist equal to the RTL"; }
