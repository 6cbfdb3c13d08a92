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

# Build both revisions: the partitions to GDS with their views, then the top on them
for revision in base eco; do
    suffix=""
    [ "$revision" = eco ] && suffix="_eco"
    for level in wue_bank wue_ingress; do
        step "$level$suffix-build" make finish views LEVEL="$level" REVISION="$revision" THREADS="$threads"
    done
    step "wue_top$suffix-build" make finish LEVEL=wue_top REVISION="$revision" THREADS="$threads"
done

# Sign-off and own checks of every level and revision
for revision in base eco; do
    suffix=""
    [ "$revision" = eco ] && suffix="_eco"
    for level in wue_bank wue_ingress wue_top; do
        step "$level$suffix-signoff" signoff run "signoff/$level$suffix.toml" --out "build/signoff/$level$suffix" -j "$jobs"
        step "$level$suffix-own" make check-own LEVEL="$level" REVISION="$revision" THREADS="$threads"
    done

    # Flat timing, skew and idle power of the whole hierarchy
    step "hierarchy$suffix" make hierarchy-checks REVISION="$revision" THREADS="$threads"
done

echo "signoff: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
