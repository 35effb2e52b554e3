#!/usr/bin/env bash
# ============================================================================
# simulate.sh  --  simulator command of the project's own simulations
# ============================================================================
# simulate.sh TOP FILE_LIST LOG [PLUSARGS...]
set -euo pipefail
top=$1
file_list=$2
log=$3
shift 3

command -v poppy >/dev/null || { echo "simulate.sh: poppy not found" > "$log"; exit 1; }
poppy sim -f "$file_list" --top "$top" --threads 4 --build-threads 4 \
  --cache "$(dirname "$log")/poppy_cache" "$@" > "$log" 2>&1
