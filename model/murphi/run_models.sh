#!/usr/bin/env bash
# Murphi model runs
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../../build/model}
limit=300
bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
fi

# check tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found (apt-get install -y rumur)"
    exit 1
  fi
done
mkdir -p "$build"

passed=0
failed=0

# run one configuration: name, model, expected result, sed script
run_model() {
  local name=$1 model=$2 expect=$3 script=$4
  local source=$build/$name.m
  local log=$build/$name.log

  echo "== $name: generating"
  sed -e "$script" "$here/$model" > "$source"
  if cmp -s "$source" "$here/$model" && [ -n "$script" ]; then
    echo "FAIL: $name: the edit matched nothing"
    failed=$((failed + 1))
    return
  fi
  if ! rumur --quiet --threads 2 --pack-state off --deadlock-detection off \
      --output "$build/$name.c" "$source"; then
    echo "FAIL: $name: rumur failed"
    failed=$((failed + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "FAIL: $name: compile failed"
    failed=$((failed + 1))
    return
  fi

  echo "== $name: checking (limit ${limit} s)"
  local start=$(date +%s)
  timeout "$limit" "$build/$name" > "$log" 2>&1
  local status=$?
  local seconds=$(( $(date +%s) - start ))
  local states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ "$status" -eq 124 ]; then
    echo "FAIL: $name: timed out after ${limit} s"
    failed=$((failed + 1))
    return
  fi

  if [ "$expect" = "pass" ]; then
    if grep -q 'No error found' "$log" && [ "$status" -eq 0 ]; then
      echo "PASS: $name: $states in ${seconds} s"
      passed=$((passed + 1))
    else
      echo "FAIL: $name: $(grep -Em1 'failed|violated' "$log")"
      failed=$((failed + 1))
    fi
  else
    if grep -q "$expect" "$log"; then
      echo "PASS: $name: fails as expected ($expect) after $states in ${seconds} s"
      passed=$((passed + 1))
    else
      echo "FAIL: $name: expected \"$expect\" but got: $(grep -Em1 'failed|violated|No error' "$log")"
      failed=$((failed + 1))
    fi
  fi
}

small='s/^  STEP_BEATS: 2;/  STEP_BEATS: 1;/;s/^  ROWS: 3;/  ROWS: 2;/'

if [ "$bad" -eq 0 ]; then
  run_model protocol_traffic protocol.m pass ''
  run_model protocol_halt protocol.m pass "s/^  HALTS: 0;/  HALTS: 1;/;$small"
  run_model protocol_reset protocol.m pass "s/^  RESETS: 0;/  RESETS: 1;/;$small"
  run_model bank bank.m pass ''
else
  # load commit n after the marker of step n - 3, one marker early
  run_model protocol_bad protocol.m 'parameter set overwritten under an update' \
    's/^  LOAD_LAG: 2;/  LOAD_LAG: 3;/'
  # leave the stage that becomes the write stage out of the registered compare
  run_model bank_bad bank.m 'row read and written in one cycle' \
    's/^  TRACK_LAST: DEPTH - 1;/  TRACK_LAST: DEPTH - 2;/'
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
