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
# (tests/units/run_units.sh, Verilator) at WRAP_DEPTH, the least depth at
# which the FAULT_BUS pending count can wrap, and gives its line and failed
# checks. That run fails by design and stands in signoff/pending
# (fault_bus_count_wrap), so the target fails while the count can wrap.
# WRAP_DEPTH= leaves it out.
BENCH_DEPTHS ?= 8 10 16 17 18 24 32 40
WRAP_DEPTH   ?= 18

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
	if [ -n "$(WRAP_DEPTH)" ]; then \
	  wrap=$(BENCH_SIM_DIR)/wrap$(WRAP_DEPTH); \
	  rm -f $$wrap/lsu_store_queue_wrap_tb/run.log; \
	  SQ_DEPTH=$(WRAP_DEPTH) BUILD=$$wrap tests/units/run_units.sh lsu_store_queue_wrap_tb \
	    > $$wrap.log 2>&1 || status=1; \
	  printf "SQ_DEPTH %-3s count wrap: %s\n" $(WRAP_DEPTH) "$$(tail -n 1 $$wrap.log)" >> $(BENCH_SIM_DIR)/depths.txt; \
	  if [ -f $$wrap/lsu_store_queue_wrap_tb/run.log ]; then \
	    grep -E '^(wrap: FAULT_BUS|check failed)' $$wrap/lsu_store_queue_wrap_tb/run.log | sed 's/^/    /' \
	      >> $(BENCH_SIM_DIR)/depths.txt; \
	  fi; \
	fi; \
	cat $(BENCH_SIM_DIR)/depths.txt; exit $$status
