#!/usr/bin/env bash
# Build and run the top-level testbench

set -u
cd "$(dirname "$0")/.."

build=${BENCH_DIR:-build/tb}
models=${BENCH_MODELS:-tests/models/ICGx1_ASAP7_75t_R.v}
sources=${BENCH_SOURCES:-"rtl/*.v rtl/models/fakeregfile_128x64.v"}
runs=${BENCH_RUNS:-"workload hot random window bursts steps special backpressure errors resets protocol interrupts"}
mkdir -p "$build"

# Check the clock gate cell model
for model in $models; do
    if [ ! -f "$model" ]; then
        echo "missing simulation model $model (set BENCH_MODELS)"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# Build the bench
echo "building wue_tb"
if [ "${BENCH_BUILD:-1}" = 0 ] && [ -x "$build/obj/wue_tb" ]; then
    echo "using the existing build"
elif ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 \
        --top-module wue_tb -Mdir "$build/obj" -o wue_tb \
        $sources $models tb/wue_tb.sv > "$build/build.log" 2>&1; then
    tail -30 "$build/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

# Run each case set
passed=0
failed=0
for run in $runs; do
    log="$build/$run.log"
    start=$(date +%s.%N)
    timeout 300 "$build/obj/wue_tb" "+test=$run" +period_ns=1.111 > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    # Skip the statistics lines that Verilator prints after $finish
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
        verdict=PASS
        passed=$((passed + 1))
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    printf "%-13s %s %6.1f s\n" "$run" "$verdict" "$seconds"
    grep "^FIGURE" "$log" | sed 's/^/    /'
    if [ $verdict = FAIL ]; then
        grep -E "BENCH FAIL|%Error" "$log" | head -8 | sed 's/^/    /'
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
