#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-4}"
jobs="${SIGNOFF_JOBS:-8}"
passed=0
failed=0
failures=""

# Run one named step and count it
step() {
    local name="$1"
    shift
    echo "CI: $name"
    local log="build/ci/${name//[^A-Za-z0-9_.-]/_}.log"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "CI: $name passed"
        tail -n 3 "$log"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "CI: $name FAILED, last lines of $log:"
        tail -n 40 "$log"
    fi
}

mkdir -p build/ci

# Function checks at every level
for level in wue_bank wue_ingress wue_top; do
    step "$level-function" signoff run "signoff/$level.toml" --only lock,design,bench,mutants,coverage \
        --out "build/ci/signoff-$level" -j "$jobs"
done

# Flow of the bank through global placement, with its floorplan and scan check
step "wue_bank-flow" make ci-flow THREADS="$threads"

# Synthesis of the other levels for their early checks
step "wue_ingress-synth" make synth LEVEL=wue_ingress THREADS="$threads"
step "wue_top-synth" make synth LEVEL=wue_top THREADS="$threads"

# Early constraint checks at every level
step "wue_bank-early" signoff run signoff/wue_bank.toml --early build/wue_bank/4_1_global.odb \
    --out build/ci/early-wue_bank -j "$jobs"
step "wue_ingress-early" signoff run signoff/wue_ingress.toml --early build/wue_ingress/1_synth.v \
    --out build/ci/early-wue_ingress -j "$jobs"
step "wue_top-early" signoff run signoff/wue_top.toml --early build/wue_top/1_synth.v \
    --out build/ci/early-wue_top -j "$jobs"

# Early constraint checks of the ECO revision
step "wue_bank_eco-early" signoff run signoff/wue_bank_eco.toml --early build/wue_bank/4_1_global.odb \
    --out build/ci/early-wue_bank_eco -j "$jobs"
step "wue_ingress_eco-early" signoff run signoff/wue_ingress_eco.toml --early build/wue_ingress/1_synth.v \
    --out build/ci/early-wue_ingress_eco -j "$jobs"
step "wue_top_eco-early" signoff run signoff/wue_top_eco.toml --early build/wue_top/1_synth.v \
    --out build/ci/early-wue_top_eco -j "$jobs"

echo "CI: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
