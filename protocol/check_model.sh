#!/bin/sh
# ============================================================================
# check_model.sh  --  build and run one protocol model at one size
# ============================================================================
# usage: check_model.sh MODEL.m RUN_NAME OUT_DIR EXPECT [CONST=VALUE ...]
# EXPECT is "pass", or the text of the error that the run must report.

set -u

model=$1
name=$2
out=$3
expect=$4
shift 4

threads=${MODEL_THREADS:-4}
limit=${MODEL_SECONDS:-300}
cc=${MODEL_CC:-cc}

mkdir -p "$out"
source="$out/$name.m"
log="$out/$name.log"
cp "$model" "$source"

# size and rule constants
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant  *: " "$source"; then
    echo "MODEL FAIL $name: no constant $constant in $model"
    exit 1
  fi
  sed -i "s/^\(  $constant  *: \).*;/\1$value;/" "$source"
done

rumur --quiet --threads "$threads" --output "$out/$name.c" "$source" || {
  echo "MODEL FAIL $name: model does not compile"
  exit 1
}
$cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || {
  echo "MODEL FAIL $name: verifier does not compile"
  exit 1
}

start=$(date +%s)
timeout "$limit" "$out/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -a -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -1)

if [ $status -eq 124 ]; then
  echo "MODEL FAIL $name: over $limit s"
  exit 1
fi

if [ "$expect" = "pass" ]; then
  if [ $status -eq 0 ] && grep -a -q 'No error found' "$log"; then
    echo "MODEL PASS $name: $states in $seconds s"
    exit 0
  fi
  echo "MODEL FAIL $name: $(grep -a -m1 -A3 "error trace for the error\|violated" "$log" | grep -a -v "^[[:space:]]*$" | sed -n 2p | sed "s/^[[:space:]]*//")"
  echo "  trace in $log"
  exit 1
fi

if [ $status -ne 0 ] && grep -a -q -E "$expect" "$log"; then
  echo "MODEL PASS $name: fails as expected ($expect) after $seconds s"
  exit 0
fi
echo "MODEL FAIL $name: expected the error '$expect'"
echo "  log in $log"
exit 1
