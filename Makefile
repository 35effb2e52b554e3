# ============================================================================
# Makefile  --  synthesis and layout of vallenar_lsu
# ============================================================================
BLOCK     := vallenar_lsu
BUILD_DIR ?= build/$(BLOCK)
SQ_DEPTH  ?= 17
B         := $(BUILD_DIR)

include tools/tools.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_LIB  := flow/stage.tcl $(wildcard flow/lib/*.tcl) flow/$(BLOCK)/setup.tcl

.PHONY: all synth units sizing floorplan pdn place cts route finish gds views power-sources early picture pictures drop-maps clean FORCE
all: gds

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage runs again only when the content of its inputs changes. Each stamp
# holds the inputs' sums and is rewritten only when they differ, so dates
# alone never start a stage.
define stamp
	@mkdir -p $(dir $@)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(B)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,SQ_DEPTH=$(SQ_DEPTH))

$(B)/synth/$(BLOCK).v: $(B)/synth/inputs.sha
	$(call synthesize,$(B)/synth,$(SQ_DEPTH),0,$(RTL_FILES))

synth: $(B)/synth/$(BLOCK).v

# Cell counts by unit, from a second synthesis that keeps the units apart.
$(B)/units/units.v: $(B)/synth/inputs.sha
	@mkdir -p $(B)/units
	$(call synthesize,$(B)/units,$(SQ_DEPTH),1,$(RTL_FILES))

$(B)/units/units.csv: $(B)/units/units.v flow/unit_counts.py
	python3 flow/unit_counts.py $< $@

units: $(B)/units/units.csv

# Cell counts at several store-queue depths, for the sizing rule.
SIZING_DEPTHS ?= 10 16 24 32 40
sizing:
	@mkdir -p $(B)/sizing
	@echo "sq_depth,cells" > $(B)/sizing/sizing.csv
	@for depth in $(SIZING_DEPTHS); do \
	  mkdir -p $(B)/sizing/d$$depth; \
	  $(call synthesize,$(B)/sizing/d$$depth,$$depth,0,$(RTL_FILES)) || exit 1; \
	  python3 flow/unit_counts.py $(B)/sizing/d$$depth/$(BLOCK).v $(B)/sizing/d$$depth/units.csv > /dev/null; \
	  echo "$$depth,$$(grep '^total,' $(B)/sizing/d$$depth/units.csv | cut -d, -f2)" >> $(B)/sizing/sizing.csv; \
	done
	@cat $(B)/sizing/sizing.csv

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# $(call stage,NAME,PREVIOUS_OUTPUT,SCRIPTS)
define stage
$(B)/$(1)/inputs.sha: FORCE $(2)
	$$(call stamp,$(2) $(FLOW_LIB) $(SDC_FILES) tools/tools.mk tools/layout_hooks.tcl $(3))

$(B)/$(1)/$(BLOCK).odb: $(B)/$(1)/inputs.sha $(2)
	@mkdir -p $(B)/$(1)
	FLOW_BLOCK=$(BLOCK) FLOW_BUILD=$(B) FLOW_STAGE=$(1) $$(call layout,$(1),$(B)/$(1)/$(1).log)

$(1): $(B)/$(1)/$(BLOCK).odb
endef

SCAN_SCRIPT := $(wildcard flow/$(BLOCK)/scan.tcl)

$(eval $(call stage,floorplan,$(B)/synth/$(BLOCK).v,flow/$(BLOCK)/floorplan.tcl))
$(eval $(call stage,pdn,$(B)/floorplan/$(BLOCK).odb,flow/$(BLOCK)/pdn.tcl))
$(eval $(call stage,place,$(B)/pdn/$(BLOCK).odb,flow/$(BLOCK)/place.tcl flow/$(BLOCK)/spares.tcl $(SCAN_SCRIPT)))
$(eval $(call stage,cts,$(B)/place/$(BLOCK).odb,flow/$(BLOCK)/cts.tcl flow/$(BLOCK)/clock_gates.tcl $(SCAN_SCRIPT)))
$(eval $(call stage,route,$(B)/cts/$(BLOCK).odb,flow/$(BLOCK)/route.tcl))
$(eval $(call stage,finish,$(B)/route/$(BLOCK).odb,flow/$(BLOCK)/finish.tcl))

# The bump feed points of the drop check follow the outline and the M9
# straps; the generated file is committed with its generator.
power-sources: $(B)/pdn/$(BLOCK).odb flow/$(BLOCK)/power_sources.tcl
	FLOW_BLOCK=$(BLOCK) FLOW_BUILD=$(B) FLOW_STAGE=power_sources \
	  $(call layout,power_sources,$(B)/pdn/power_sources.log)
	cp $(B)/pdn/power_sources.toml signoff/$(BLOCK)_power.toml

-include tools/equivalence.mk
-include tools/clock_tree.mk

# ----------------------------------------------------------------------------
# Sign-off and pictures
# ----------------------------------------------------------------------------
early: place
	signoff run signoff/$(BLOCK).toml -D build=$(B) --early $(B)/place/$(BLOCK).def \
	  --out $(B)/signoff-early

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
VIEW_DIR     := $(B)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift
VIEW_FILES   := $(VIEW_DIR)/$(BLOCK).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(BLOCK)_$(corner).lib) \
                $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(BLOCK)_$(mode).sdc)
VIEW_SCRIPTS := flow/$(BLOCK)/views.tcl flow/$(BLOCK)/view_sdc.tcl flow/view_header.tcl

# The models are timed from a copy of the constraints without the driving
# cell, which the model would otherwise count into every arc.
$(VIEW_DIR)/model_sdc/$(BLOCK)_func.sdc: $(SDC_FILES)
	@mkdir -p $(dir $@)
	for file in $(SDC_FILES); do grep -v '^ *set_driving_cell' $$file > $(dir $@)$$(basename $$file); done

# The models are timed with the parasitics that the sign-off command
# extracts from this layout, one file a corner (ci.mk).
SIGNOFF_OUT   := $(B)/signoff-parasitics
VIEW_SPEF_DIR := $(SIGNOFF_OUT)/parasitics

# Abstract and models, one session a corner, then the constraints of each
# mode. Each view is given its header, naming the generator.
$(VIEW_DIR)/views.done: $(B)/finish/$(BLOCK).odb $(VIEW_DIR)/model_sdc/$(BLOCK)_func.sdc $(VIEW_SCRIPTS) tools/layout_hooks.tcl \
                        $(foreach corner,SS TT FF,$(VIEW_SPEF_DIR)/$(corner).spef)
	@mkdir -p $(VIEW_DIR)
	for pair in slow:SS typical:TT fast:FF; do \
	  corner=$${pair%:*}; \
	  FLOW_BLOCK=$(BLOCK) FLOW_BUILD=$(B) FLOW_STAGE=views FLOW_CORNER=$$corner \
	  FLOW_VIEW_SDC=$(VIEW_DIR)/model_sdc/$(BLOCK)_func.sdc \
	  FLOW_VIEW_SPEF=$(VIEW_SPEF_DIR)/$${pair#*:}.spef \
	    $(call layout,views,$(VIEW_DIR)/views_$$corner.log) || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	  FLOW_BLOCK=$(BLOCK) FLOW_BUILD=$(B) FLOW_STAGE=view_sdc FLOW_MODE=$$mode \
	    $(call layout,view_sdc,$(VIEW_DIR)/view_sdc_$$mode.log) || exit 1; \
	done
	for file in $(VIEW_FILES); do tclsh flow/view_header.tcl $$file || exit 1; done
	touch $@

views: $(VIEW_DIR)/views.done

# The GDS is merged by KLayout from the final DEF and the cells' layouts.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
GDS_CELLS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
comma        := ,
empty        :=
space        := $(empty) $(empty)

$(B)/finish/$(BLOCK).gds: $(B)/finish/$(BLOCK).odb flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd def=$(B)/finish/$(BLOCK).def -rd out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs=$(subst $(space),$(comma),$(strip $(GDS_LEFS))) \
	  -rd gds=$(subst $(space),$(comma),$(strip $(GDS_CELLS)))

gds: $(B)/finish/$(BLOCK).gds

# The layout picture comes from OpenROAD, which reads the DEF of a stage.
picture: $(B)/finish/$(BLOCK).odb
	QT_QPA_PLATFORM=offscreen FLOW_BLOCK=$(BLOCK) FLOW_BUILD=$(B) \
	  openroad -no_splash -exit flow/picture.tcl

# Placement by unit, the spare cells and the global route's congestion,
# drawn from the DEFs.
# OpenROAD's picture draws no standard cells at the scale of the whole die
# and colours them only in its window, so these are drawn by a script.
PICTURE_LEFS := $(foreach vt,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                --lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

pictures: $(B)/route/$(BLOCK).odb flow/layout_picture.py
	python3 flow/layout_picture.py --def $(B)/place/$(BLOCK).def $(PICTURE_LEFS) \
	  --out $(B)/place/$(BLOCK)_units.png
	python3 flow/layout_picture.py --def $(B)/place/$(BLOCK).def $(PICTURE_LEFS) \
	  --mark 'spare_' --out $(B)/place/$(BLOCK)_spares.png
	python3 flow/layout_picture.py --def $(B)/route/$(BLOCK)_global.def $(PICTURE_LEFS) \
	  --congestion $(B)/route/congestion.rpt --out $(B)/route/$(BLOCK)_congestion.png

# Drop maps from the pin voltages of a sign-off drop check (its --out folder),
# at the typical supply and the specification's 3% limit.
DROP_RUN ?= $(B)/signoff
drop-maps:
	python3 flow/drop_map.py $(DROP_RUN)/ir/VDD.voltage.csv 0.7 3 doc/drop_map_vdd.png
	python3 flow/drop_map.py $(DROP_RUN)/ir/VSS.voltage.csv 0.7 3 doc/drop_map_vss.png

clean:
	rm -rf $(B)

# ----------------------------------------------------------------------------
# Checks, protocol models and releases
# ----------------------------------------------------------------------------
# The root builds release 1.2. Releases 1.0 and 1.1 are built in a tree of
# 466ee21's files derived from the root (releases/releases.mk).
include ci.mk
include protocol/model.mk
include releases/releases.mk

include tools/bench.mk
