#!/usr/bin/env bash
# ============================================================================
# four_state_sim.sh  --  four-state simulator run of a testbench
# ============================================================================
# four_state_sim.sh TOP FILE_LIST LOG
set -euo pipefail
top=$1
file_list=$2
log=$3

# Registers and memories start unknown, which is the simulator's default;
# no option that sets a start value may be added here.
command -v poppy >/dev/null || { echo "four_state_sim.sh: poppy not found" > "$log"; exit 1; }
poppy sim -f "$file_list" --top "$top" --threads 4 --build-threads 4 \
  --cache "$(dirname "$log")/sim_cache" > "$log" 2>&1
