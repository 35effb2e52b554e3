#!/usr/bin/env bash
# ============================================================================
# targets.sh  --  layout tool sessions of the targets script
# ============================================================================
# targets.sh BUILD_DIR OUT_DIR [STAGE]
# STAGE is the layout that is measured; by default the last one built.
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
command -v laypnr >/dev/null || { echo "targets: laypnr not found"; echo "TARGETS FAIL"; exit 1; }
for database in "$build/floorplan/$block.odb" "$build/$stage/$block.odb"; do
  [ -f "$database" ] || { echo "targets: no layout $database"; echo "TARGETS FAIL"; exit 1; }
done

mkdir -p "$out"
rows=$(readlink -f "$out")/targets.txt
: > "$rows"

# Each part runs in a session of its own, since one session holds one mode.
status=0
for part in floorplan func shift; do
  database=$build/$stage/$block.odb
  [ "$part" = floorplan ] && database=$build/floorplan/$block.odb
  TARGETS_PART=$part TARGETS_DB=$database TARGETS_ROWS=$rows \
    laypnr -threads 4 -no_splash -exit -log "$out/$part.log" scripts/targets/targets.tcl > /dev/null 2>&1
  code=$?
  if ! grep -q "^end of part $part," "$rows"; then
    echo "targets: the $part session stopped early (exit $code), see $out/$part.log"
    status=1
  elif [ $code -ne 0 ]; then
    status=1
  fi
done

printf "%-26s %-34s %-11s %16s %9s  %s\n" key item where value limit status
grep -v "^end of part" "$rows"
misses=$(awk '$NF == "MISS" && $1 != "-" {print $1}' "$rows" | sort -u | tr '\n' ' ')
echo "layout: $build/$stage/$block.odb"
if [ $status -ne 0 ]; then
  echo "TARGETS FAIL: ${misses:-no miss listed, a session failed}"
  exit 1
fi
echo "TARGETS PASS"
