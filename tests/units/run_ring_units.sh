#!/usr/bin/env bash
# ============================================================================
# run_ring_units.sh  --  ring, crossing and reset unit testbenches
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

build="${BUILD_DIR:-build/units}/ring"
seeds="${SEEDS:-1 2 3}"
mkdir -p "$build"

declare -A sources
sources[lsu_reset_sync_tb]="rtl/lsu_sync.sv rtl/lsu_reset_sync.sv"
sources[lsu_ring_node_tb]="rtl/lsu_ring_node.sv"
sources[lsu_config_sync_tb]="rtl/lsu_sync.sv rtl/lsu_reset_sync.sv rtl/lsu_ring_node.sv rtl/lsu_config_sync.sv"

failed=0
for bench in lsu_reset_sync_tb lsu_ring_node_tb lsu_config_sync_tb; do
  # Every flop and variable starts at a random value.
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -j 4 --Mdir "$build/$bench" \
    --top-module "$bench" ${sources[$bench]} "tests/units/$bench.sv" \
    > "$build/$bench.build.log" 2>&1 || { echo "$bench: build failed"; failed=1; continue; }

  for seed in $seeds; do
    log="$build/$bench.seed$seed.log"
    "$build/$bench/V$bench" +verilator+rand+reset+2 +verilator+seed+"$seed" "$@" > "$log" 2>&1 || true
    result=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    echo "$bench seed $seed: ${result:-no result}"
    [ "$result" = "BENCH PASS" ] || failed=1
  done
done

exit $failed
