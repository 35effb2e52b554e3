#!/usr/bin/env bash
# ============================================================================
# bank_paths.sh  --  layout tool session of the bank path report
# ============================================================================
# bank_paths.sh BUILD_DIR OUT_DIR [STAGE]
# STAGE is the layout that is reported; by default the last one built.
set -uo pipefail
build=$1
out=$2
stage=${3:-}
block=vallenar_lsu

if [ -z "$stage" ]; then
  for stage in finish route cts; do
    [ -f "$build/$stage/$block.odb" ] && break
  done
fi
database=$build/$stage/$block.odb
command -v laypnr >/dev/null || { echo "bank_paths: laypnr not found"; echo "BANK PATHS FAIL"; exit 1; }
[ -f "$database" ] || { echo "bank_paths: no layout $database"; echo "BANK PATHS FAIL"; exit 1; }

mkdir -p "$out"
report=$(readlink -f "$out")/bank_paths.rpt
rm -f "$report"
BANK_PATHS_DB=$database BANK_PATHS_REPORT=$report \
  laypnr -threads 4 -no_splash -exit -log "$out/bank_paths.log" scripts/bank_paths/bank_paths.tcl > /dev/null 2>&1
code=$?

if ! grep -q "^BANK PATHS \(PASS\|FAIL\)" "$report" 2>/dev/null; then
  echo "bank_paths: the session stopped early (exit $code), see $out/bank_paths.log"
  echo "BANK PATHS FAIL"
  exit 1
fi
echo "Layout $database"
cat "$report"
exit $code
