#!/usr/bin/env bash
# ============================================================================
# sram_gate_spoiled.sh  --  SRAM wrapper bench on a copy with the gate open
# ============================================================================
# Usage: tests/units/sram_gate_spoiled.sh [OUT_DIR]   (from the repository root)
# The copy ties the enable of the wrapper's clock gate to 1, so the macro
# clock runs in every cycle, as before the gate. lsu_sram_64x256_tb must
# fail on it, in the idle cycles.
set -euo pipefail
out=${1:-build/units/sram_gate_spoiled}

rm -rf "$out"
mkdir -p "$out/scripts/xcheck" "$out/tests"
cp -r rtl tb design.json "$out/"
cp -r tests/units "$out/tests/"
cp scripts/xcheck/clock_gate_cell.sv "$out/scripts/xcheck/"

wrapper="$out/rtl/lsu_sram_64x256.sv"
if [ "$(grep -c '\.enable      (chip_enable)' "$wrapper")" != 1 ]; then
  echo "SRAM GATE SPOILED FAIL: the wrapper's gate enable was not found"
  exit 1
fi
sed -i "s/\.enable      (chip_enable)/.enable      (1'b1)/" "$wrapper"

(cd "$out" && BUILD=units tests/units/run_units.sh lsu_sram_64x256_tb) > "$out/result.log" 2>&1 || true
cat "$out/result.log"
log="$out/units/lsu_sram_64x256_tb/run.log"
if grep -q "^PASS lsu_sram_64x256_tb" "$out/result.log"; then
  echo "SRAM GATE SPOILED FAIL: the bench passed a copy with the gate held open"
  exit 1
fi
if [ ! -f "$log" ] || ! grep -q "^error idle: macro clock pulsed in a cycle with chip enable and scan_en low" "$log"; then
  echo "SRAM GATE SPOILED FAIL: the bench did not fail on the idle macro clock, see $log"
  exit 1
fi
grep -m 3 "^error" "$log"
grep "FAIL lsu_sram_64x256_tb" "$log"
echo "SRAM GATE SPOILED: the bench failed the copy with the gate held open, as it must"
