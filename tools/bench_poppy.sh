#!/usr/bin/env bash
# ============================================================================
# bench_poppy.sh  --  top-level testbench runs in Poppy
# ============================================================================
# bench_poppy.sh OUT_DIR [TEST...]
# Without TEST names every run of design.json is made, and a TEST that the
# list lacks is run by its name alone. Each run passes when
# its last line is BENCH PASS. SQ_DEPTH=N builds the top with N store-queue
# entries, from a copy whose parameter default is changed, since the bench
# instantiates the top without overrides. DESIGN_JSON=FILE reads another
# design description (that of a derived copy), RTL_DIR=DIR takes the
# design's files from DIR in place of their own folder, and RUN_SECONDS=N
# ends a run after N seconds as a failure. The macro's model is the one of
# tb/ with the read data check of tests/bench/ (the sign-off configuration
# lists the same two), and MACRO_MODELS="FILE ..." replaces them.
set -euo pipefail
out=$1
shift
mkdir -p "$out"

command -v poppy >/dev/null || { echo "bench_poppy.sh: poppy not found"; exit 1; }

# Clock gate cell of the kit, which Poppy has no model of. The enable is
# latched while CLK is low, as in the cell.
cat > "$out/clock_gate_cell.sv" <<'MODEL'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
MODEL

# File list, run list and clock period from design.json
python3 - "$out" "${SQ_DEPTH:-}" "${RTL_DIR:-}" "${DESIGN_JSON:-design.json}" "$@" <<'PY'
import json, os, re, sys
out, depth, rtl_dir, design_file, wanted = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:]
macro_models = os.environ.get("MACRO_MODELS", "tb/fakeram7_64x256.sv tests/bench/lsu_macro_read_check.sv").split()
design = json.load(open(design_file))
bench = design["bench"]
rtl = list(design["files"])
if rtl_dir:
    rtl = [os.path.join(rtl_dir, os.path.basename(name)) for name in rtl]
    missing = [name for name in rtl if not os.path.isfile(name)]
    if missing:
        sys.exit(f"bench_poppy.sh: not in {rtl_dir}: {' '.join(missing)}")
if depth:
    top_file = next(name for name in rtl if name.endswith(design["top"] + ".sv"))
    text, count = re.subn(r"(parameter\s+int\s+SQ_DEPTH\s*=\s*)\d+", r"\g<1>" + depth, open(top_file).read())
    if count != 1:
        sys.exit(f"bench_poppy.sh: no SQ_DEPTH default found in {top_file}")
    copy = f"{out}/{design['top']}_depth{depth}.sv"
    open(copy, "w").write(text)
    rtl[rtl.index(top_file)] = copy
files = rtl + macro_models + [out + "/clock_gate_cell.sv"] + bench["files"]
with open(out + "/files.f", "w") as handle:
    for include in design["inc"] + bench["inc"]:
        handle.write("-I " + include + "\n")
    handle.write("\n".join(files) + "\n")
period = design["clocks"][0]["period_ns"]
listed = set()
with open(out + "/runs.txt", "w") as handle:
    for plusargs in bench["plusargs"]:
        words = plusargs.split()
        name = ",".join(word.lstrip("+") for word in words)
        test = next((word.split("=", 1)[1] for word in words if word.startswith("+test=")), name)
        listed.add(test)
        if wanted and test not in wanted:
            continue
        handle.write(f"{name}\t{plusargs} +period_ns={period}\n")
    # A case that runs inside a listed run can also be named alone.
    for test in wanted:
        if test not in listed:
            handle.write(f"test={test}\t+test={test} +period_ns={period}\n")
PY

top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
passed=0
failed=0
while IFS=$'\t' read -r name plusargs; do
  log="$out/run.$name.log"
  # shellcheck disable=SC2086
  if timeout "${RUN_SECONDS:-0}" poppy sim -f "$out/files.f" --top "$top" --threads 4 --build-threads 4 --cache "$out/cache" \
       $plusargs > "$log" 2>&1 && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name: $(grep -m 1 -E 'BENCH FAIL|error' "$log" || tail -n 1 "$log")"
  fi
done < "$out/runs.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
