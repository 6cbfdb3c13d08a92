#!/usr/bin/env bash
# Full build and sign-off of every level
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-4}"
jobs="${SIGNOFF_JOBS:-4}"
passed=0
failed=0
failures=""
mkdir -p build/signoff-logs

# Run one named step, count it and go on
step() {
    local name="$1"
    shift
    local log="build/signoff-logs/$name.log"
    echo "signoff: $name, log in $log"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff: $name passed"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "signoff: $name FAILED"
    fi
    grep -E "^SIGNOFF|PASS|FAIL" "$log" | tail -n 3
}

# Build the partitions to GDS with their views, then the top on them
for level in wue_bank wue_ingress; do
    step "$level-build" make finish views LEVEL="$level" THREADS="$threads"
done
step "wue_top-build" make finish LEVEL=wue_top THREADS="$threads"

# Sign-off and own checks of every level
for level in wue_bank wue_ingress wue_top; do
    step "$level-signoff" signoff run "signoff/$level.toml" --out "build/signoff/$level" -j "$jobs"
    step "$level-own" make check-own LEVEL="$level" THREADS="$threads"
done

# Flat timing, skew and idle power of the whole hierarchy
step "hierarchy" make hierarchy-checks THREADS="$threads"

echo "signoff: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
