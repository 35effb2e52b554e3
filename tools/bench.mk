# ============================================================================
# bench.mk  --  top-level testbench runs in Poppy
# ============================================================================
# make bench-sim runs every run of design.json; BENCH_TESTS="faults binv"
# picks some of them.
BENCH_SIM_DIR ?= $(B)/bench_sim
BENCH_TESTS   ?=

BENCH_DESIGN  ?= design.json

.PHONY: bench-sim
bench-sim:
	DESIGN_JSON=$(BENCH_DESIGN) tools/bench_poppy.sh $(BENCH_SIM_DIR) $(BENCH_TESTS)

# make bench-depths runs the same set at each store-queue depth of
# BENCH_DEPTHS and gives one line a depth, with the first failure of each
# failing run below it. It then runs the store-queue count-wrap unit bench
# (tests/units/run_units.sh, Verilator) at each depth of WRAP_DEPTHS, by
# default every depth from 8 to 40, since the width of the FAULT_BUS count
# steps at 16 and 32, and gives a line a depth with its count figures and
# failed checks below it. The target fails if any run fails.
# WRAP_DEPTHS= leaves the count-wrap runs out.
BENCH_DEPTHS ?= 8 10 16 17 18 24 32 40
WRAP_DEPTHS  ?= $(shell seq 8 40)

.PHONY: bench-depths
bench-depths:
	@mkdir -p $(BENCH_SIM_DIR)
	@status=0; : > $(BENCH_SIM_DIR)/depths.txt; \
	for depth in $(BENCH_DEPTHS); do \
	  SQ_DEPTH=$$depth tools/bench_poppy.sh $(BENCH_SIM_DIR)/depth$$depth $(BENCH_TESTS) \
	    > $(BENCH_SIM_DIR)/depth$$depth.log 2>&1 || status=1; \
	  printf "SQ_DEPTH %-3s %s\n" $$depth "$$(tail -n 1 $(BENCH_SIM_DIR)/depth$$depth.log)" >> $(BENCH_SIM_DIR)/depths.txt; \
	  grep '^FAIL' $(BENCH_SIM_DIR)/depth$$depth.log | sed 's/^/    /' >> $(BENCH_SIM_DIR)/depths.txt; \
	done; \
	for depth in $(WRAP_DEPTHS); do \
	  wrap=$(BENCH_SIM_DIR)/wrap$$depth; \
	  rm -f $$wrap/lsu_store_queue_wrap_tb/run.log; \
	  SQ_DEPTH=$$depth BUILD=$$wrap tests/units/run_units.sh lsu_store_queue_wrap_tb \
	    > $$wrap.log 2>&1 || status=1; \
	  printf "SQ_DEPTH %-3s count wrap: %s\n" $$depth "$$(tail -n 1 $$wrap.log)" >> $(BENCH_SIM_DIR)/depths.txt; \
	  if [ -f $$wrap/lsu_store_queue_wrap_tb/run.log ]; then \
	    grep -E '^(wrap: FAULT_BUS|check failed)' $$wrap/lsu_store_queue_wrap_tb/run.log | sed 's/^/    /' \
	      >> $(BENCH_SIM_DIR)/depths.txt; \
	  fi; \
	done; \
	cat $(BENCH_SIM_DIR)/depths.txt; exit $$status
