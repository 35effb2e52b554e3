# ============================================================================
# clock_tree.mk  --  clock measure, tree levels and hold causes
# ============================================================================
CLOCK_DB  ?= $(B)/finish/$(BLOCK).odb
CLOCK_OUT ?= $(B)/clock_tree
HOLD_OUT  ?= $(B)/hold_causes

.PHONY: clock-measure clock-measure-spoiled clock-tree hold-causes
clock-measure:
	tools/clock_tree.sh measure $(CLOCK_DB) $(CLOCK_OUT)

clock-tree:
	tools/clock_tree.sh levels $(CLOCK_DB) $(CLOCK_OUT)

# The measure must fail on a copy of the layout with clk cut at its root.
clock-measure-spoiled:
	tools/clock_tree.sh spoil $(CLOCK_DB) $(CLOCK_OUT)/spoiled
	@if tools/clock_tree.sh measure $(CLOCK_OUT)/spoiled/$(BLOCK).odb $(CLOCK_OUT)/measure_spoiled; then \
	  echo "clock measure passed a layout without clk"; exit 1; fi
	@grep -q "clock pins without a clk or ring_clk arrival" $(CLOCK_OUT)/measure_spoiled/measure.out && \
	 echo "clock measure failed the layout without clk, as it must"

hold-causes:
	tools/hold_causes.sh $(B) finish $(HOLD_OUT)
