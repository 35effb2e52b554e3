#!/usr/bin/env bash
# ============================================================================
# late_read_spoiled.sh  --  testbench runs on a copy that reads a cycle late
# ============================================================================
# Usage: tests/bench/late_read_spoiled.sh [OUT_DIR] [TEST ...]   (from the root)
# In the copy the arbiter's tag maintenance window waits one more cycle
# between the tag read and tag_done, so the miss buffers take the tag rows a
# cycle after the read. The pipes are held in that cycle and the tag macros
# are idle, so the gated macros hold the rows and the design still works;
# only the read data check can tell. Every run of TEST (default: every run
# of design.json) must end on a failed check with the check in. The same
# runs without it are listed for comparison and do not decide. A run
# killed after RUN_SECONDS, one without its start line and the bench
# watchdog count as a miss.
set -euo pipefail
out=${1:-build/late_read_spoiled}
shift || true
export RUN_SECONDS=${RUN_SECONDS:-300}

rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"

# Spoiled copy
python3 - "$out/rtl/lsu_bank_arbiter.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
edits = [
    ("  typedef enum logic [1:0] {\n    TAG_IDLE,", "  typedef enum logic [2:0] {\n    TAG_IDLE,"),
    ("    TAG_WRITE\n  } tag_state_t;", "    TAG_WRITE,\n    TAG_WAIT\n  } tag_state_t;"),
    ("        TAG_READ: begin\n          tag_state <= TAG_WRITE;\n        end\n",
     "        TAG_READ: begin\n          tag_state <= TAG_WAIT;\n        end\n"
     "        TAG_WAIT: begin\n          tag_state <= TAG_WRITE;\n        end\n"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"late_read_spoiled.sh: the arbiter no longer holds: {old!r}")
    text = text.replace(old, new)
open(path, "w").write(text)
PY

# Runs
RTL_DIR="$out/rtl" DESIGN_JSON=design.json tools/bench_poppy.sh "$out/checked" "$@" > "$out/checked.log" 2>&1 || true
RTL_DIR="$out/rtl" MACRO_MODELS=tb/fakeram7_64x256.sv tools/bench_poppy.sh "$out/unchecked" "$@" \
  > "$out/unchecked.log" 2>&1 || true

# verdict LOG: the outcome of one run
verdict() {
  if [ ! -f "$1" ] || ! grep -q "^bench: test " "$1"; then
    echo "no run"
  elif [ "$(tail -n 1 "$1")" = "BENCH PASS" ]; then
    echo "pass"
  elif grep -q "check failed: watchdog" "$1"; then
    echo "watchdog"
  elif grep -q "check failed:" "$1" && tail -n 1 "$1" | grep -q "^BENCH FAIL:"; then
    echo "check failed"
  else
    echo "no verdict"
  fi
}

status=0
runs=0
echo "Without the read data check (for comparison):"
while IFS=$'\t' read -r name plusargs; do
  printf "  %-58s %s\n" "$name" "$(verdict "$out/unchecked/run.$name.log")"
done < "$out/unchecked/runs.txt"
echo "With the read data check (each run must fail):"
while IFS=$'\t' read -r name plusargs; do
  runs=$((runs + 1))
  result=$(verdict "$out/checked/run.$name.log")
  mark=as-expected
  if [ "$result" != "check failed" ]; then
    mark=MISS
    status=1
  fi
  printf "  %-12s %-58s %s\n" "$mark" "$name" "$result"
  grep -m 1 "check failed:" "$out/checked/run.$name.log" 2>/dev/null | sed 's/^/      /' || true
done < "$out/checked/runs.txt"
if [ $runs -eq 0 ]; then
  echo "LATE READ SPOILED FAIL: no run was made, see $out/checked.log"
  exit 1
fi
if [ $status -eq 0 ]; then
  echo "LATE READ SPOILED: all $runs runs failed on the copy, as they must"
else
  echo "LATE READ SPOILED FAIL: a run passed the copy or gave no verdict"
fi
exit $status
