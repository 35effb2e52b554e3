#!/usr/bin/env bash
# ============================================================================
# clock_tree.sh  --  layout tool sessions of the clock tree scripts
# ============================================================================
# clock_tree.sh measure|levels|spoil DATABASE OUT_DIR
# measure prints the clk register arrival and spread at SS, levels writes
# the tree by level, and spoil writes OUT_DIR/vallenar_lsu.odb, a copy with
# clk cut at its root. Each is one laypnr session on four threads.
set -uo pipefail
part=$1
database=$2
out=$3

case $part in
  measure) script=scripts/clock_tree/clock_measure.tcl; verdict=MEASURE ;;
  levels)  script=scripts/clock_tree/tree_levels.tcl;   verdict=TREE ;;
  spoil)   script=scripts/clock_tree/spoil_clock.tcl;   verdict=SPOIL ;;
  *) echo "clock_tree: unknown part $part"; exit 1 ;;
esac
command -v laypnr >/dev/null || { echo "clock_tree: laypnr not found"; echo "$verdict FAIL"; exit 1; }

mkdir -p "$out"
out=$(readlink -f "$out")
[ -f "$database" ] && database=$(readlink -f "$database")
log=$out/$part.log
rm -f "$out/clock_measure.txt" "$out/tree_levels.txt" "$out/$part.out"

FLOW_HOOKS=tools/layout_hooks.tcl MEASURE_DB=$database MEASURE_OUT=$out/clock_measure.txt \
  TREE_DB=$database TREE_OUT=$out/tree_levels.txt \
  SPOIL_DB=$database SPOIL_OUT=$out/vallenar_lsu.odb \
  laypnr -threads 4 -no_splash -exit -log "$log" $script > "$out/$part.out" 2>&1
code=$?

# Only the script's own lines are shown; the session's output stays in the log.
sed -n '/^clock measure:\|^clock tree:\|^spoil:/,$p' "$out/$part.out" | grep -v '^\['
if [ "$part" = spoil ]; then
  [ $code -eq 0 ] && [ -f "$out/vallenar_lsu.odb" ] && { echo "spoil: wrote $out/vallenar_lsu.odb"; exit 0; }
  echo "clock_tree: the spoil session failed (exit $code), see $log"
  exit 1
fi
if [ $code -ne 0 ] || ! tail -n 1 "$out/$part.out" | grep -q "^$verdict PASS"; then
  if ! grep -q "^$verdict FAIL" "$out/$part.out"; then
    echo "clock_tree: the session stopped early (exit $code), see $log"
    echo "$verdict FAIL"
  fi
  exit 1
fi
