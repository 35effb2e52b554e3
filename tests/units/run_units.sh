#!/bin/bash
# ============================================================================
# run_units.sh  --  build and run the unit testbenches in the simulator
# ============================================================================
# Usage: tests/units/run_units.sh [TEST ...]   (from the repository root)
# LSU_CELL_MODELS may name another model of the kit's clock gate cell, and
# SQ_DEPTH=N builds a testbench whose SQ_DEPTH is a parameter with N entries.
set -u

LSU_CELL_MODELS=${LSU_CELL_MODELS:-scripts/xcheck/clock_gate_cell.sv}
if [ ! -f "$LSU_CELL_MODELS" ]; then
  echo "FAIL: no clock gate model at $LSU_CELL_MODELS"
  exit 1
fi

BUILD=${BUILD:-build/units}
COMMON="tb/fakeram7_64x256.sv $LSU_CELL_MODELS"

UNIT_COMMON="rtl/lsu_pkg.sv rtl/lsu_clock_gate.sv rtl/lsu_sram_64x256.sv"

declare -A SOURCES=(
  [lsu_sram_64x256_tb]="$UNIT_COMMON"
  [lsu_data_bank_tb]="$UNIT_COMMON rtl/lsu_data_bank.sv"
  [lsu_meta_bank_tb]="$UNIT_COMMON rtl/lsu_meta_bank.sv"
  [lsu_bank_arbiter_tb]="$UNIT_COMMON rtl/lsu_bank_arbiter.sv"
  [lsu_tag_lookup_tb]="$UNIT_COMMON rtl/lsu_tag_lookup.sv"
  [lsu_pipe_front_tb]="$UNIT_COMMON rtl/lsu_pipe_front.sv"
  [lsu_check_align_tb]="$UNIT_COMMON rtl/lsu_check_align.sv"
  [lsu_quiesce_tb]="$UNIT_COMMON rtl/lsu_quiesce.sv"
  [lsu_store_queue_tb]="$UNIT_COMMON rtl/lsu_store_queue.sv"
  [lsu_store_queue_wrap_tb]="$UNIT_COMMON rtl/lsu_store_queue.sv"
  [lsu_miss_buffers_tb]="$UNIT_COMMON rtl/lsu_miss_buffers.sv"
)

# The hit-path bench runs the whole block with doubles of the store queue
# and the miss buffers.
BLOCK_FILES=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.endswith(("lsu_store_queue.sv", "lsu_miss_buffers.sv"))))')
SOURCES[lsu_hit_path_tb]="$BLOCK_FILES tests/units/doubles/lsu_store_queue.sv tests/units/doubles/lsu_miss_buffers.sv"

PARAMS=()
if [ -n "${SQ_DEPTH:-}" ]; then
  PARAMS=("-GSQ_DEPTH=$SQ_DEPTH")
fi

TESTS=("$@")
if [ ${#TESTS[@]} -eq 0 ]; then
  TESTS=(lsu_sram_64x256_tb lsu_data_bank_tb lsu_meta_bank_tb lsu_bank_arbiter_tb lsu_tag_lookup_tb lsu_pipe_front_tb
         lsu_check_align_tb lsu_quiesce_tb lsu_store_queue_tb lsu_store_queue_wrap_tb lsu_miss_buffers_tb lsu_hit_path_tb)
fi

failed=0
for test in "${TESTS[@]}"; do
  if [ -z "${SOURCES[$test]:-}" ]; then
    echo "FAIL $test: unknown test"
    failed=1
    continue
  fi
  out=$BUILD/$test
  mkdir -p "$out"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module "$test" "${PARAMS[@]}" \
       --Mdir "$out" -o sim $COMMON ${SOURCES[$test]} "tests/units/$test.sv" > "$out/build.log" 2>&1; then
    echo "FAIL $test: build, see $out/build.log"
    failed=1
    continue
  fi
  if "$out/sim" +verilator+seed+1 > "$out/run.log" 2>&1 && grep -q "^PASS $test" "$out/run.log"; then
    echo "PASS $test"
  else
    echo "FAIL $test: see $out/run.log"
    failed=1
  fi
done
exit $failed
