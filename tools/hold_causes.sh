#!/usr/bin/env bash
# ============================================================================
# hold_causes.sh  --  layout tool session of the hold-cause count
# ============================================================================
# hold_causes.sh BUILD_DIR STAGE OUT_DIR
set -uo pipefail
build=$(readlink -f "$1")
stage=$2
out=$3
command -v laypnr >/dev/null || { echo "hold_causes: laypnr not found"; echo "HOLD CAUSES FAIL"; exit 1; }
[ -f "$build/$stage/vallenar_lsu.odb" ] || { echo "hold_causes: no layout $build/$stage/vallenar_lsu.odb"; echo "HOLD CAUSES FAIL"; exit 1; }

mkdir -p "$out"
out=$(readlink -f "$out")
rm -f "$out/hold_causes.txt"
FLOW_HOOKS=tools/layout_hooks.tcl HOLD_BUILD=$build HOLD_STAGE=$stage HOLD_REPORT=$out/hold_causes.txt \
  laypnr -threads 4 -no_splash -exit -log "$out/hold_causes.log" scripts/hold_causes/hold_causes.tcl \
  > /dev/null 2>&1
code=$?
if [ $code -ne 0 ] || [ ! -s "$out/hold_causes.txt" ]; then
  echo "hold_causes: the session stopped early (exit $code), see $out/hold_causes.log"
  echo "HOLD CAUSES FAIL"
  exit 1
fi
cat "$out/hold_causes.txt"
if grep -q "^untimed" "$out/hold_causes.txt"; then
  echo "HOLD CAUSES FAIL: hold cells on no timed path"
  exit 1
fi
echo "HOLD CAUSES PASS"
