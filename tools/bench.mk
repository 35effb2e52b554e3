# ============================================================================
# bench.mk  --  top-level testbench runs in Poppy
# ============================================================================
# make bench-sim runs every run of design.json; BENCH_TESTS="faults binv"
# picks some of them.
BENCH_SIM_DIR ?= $(B)/bench_sim
BENCH_TESTS   ?=

.PHONY: bench-sim
bench-sim:
	tools/bench_poppy.sh $(BENCH_SIM_DIR) $(BENCH_TESTS)
