#!/usr/bin/env bash
# Build and run the top-level testbench

# Dump the activity of the workload's idle or sustained segment, one segment per run:
#   BENCH_TRACE=1 BENCH_RUNS=workload BENCH_PLUSARGS=+vcd_idle=build/power/idle.vcd tests/run_bench.sh
#   BENCH_TRACE=1 BENCH_RUNS=workload BENCH_PLUSARGS=+vcd_busy=build/power/busy.vcd tests/run_bench.sh
# The dump holds wue_tb.dut only, and the run stops at the end of the segment with the verdict
# DUMPED. Without BENCH_TRACE=1 the bench is built without --trace and refuses a dump request.

set -u
cd "$(dirname "$0")/.."

build=${BENCH_DIR:-build/tb}
models=${BENCH_MODELS:-tests/models/ICGx1_ASAP7_75t_R.v}
sources=${BENCH_SOURCES:-"rtl/*.v rtl/models/fakeregfile_128x64.v"}
runs=${BENCH_RUNS:-"workload hot random window bursts steps special backpressure errors resets protocol interrupts"}
plusargs=${BENCH_PLUSARGS:-}
mkdir -p "$build"

# Make room for the requested dumps
dumps=""
for argument in $plusargs; do
    case "$argument" in
        +vcd_*=*)
            dumps="$dumps ${argument#*=}"
            ;;
    esac
done
for dump in $dumps; do
    mkdir -p "$(dirname "$dump")"
    rm -f "$dump"
done

# Add tracing only when asked, because it slows the build and every run
objects="$build/obj"
trace=""
if [ "${BENCH_TRACE:-0}" = 1 ]; then
    objects="$build/obj_trace"
    trace="--trace +define+BENCH_TRACE"
fi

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
if [ "${BENCH_BUILD:-1}" = 0 ] && [ -x "$objects/wue_tb" ]; then
    echo "using the existing build"
elif ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 $trace \
        --top-module wue_tb -Mdir "$objects" -o wue_tb \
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
    timeout 300 "$objects/wue_tb" "+test=$run" $plusargs +period_ns=1.111 > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    # Skip the statistics lines that Verilator prints after $finish
    last=$(grep -v '^- ' "$log" | tail -n 1)
    clean=0
    if [ $status -eq 0 ] && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
        clean=1
    fi
    verdict=FAIL
    if [ $clean = 1 ] && [ -z "$dumps" ] && [ "$last" = "BENCH PASS" ]; then
        verdict=PASS
    elif [ $clean = 1 ] && [ -n "$dumps" ] && [ "$(grep '^BENCH' "$log" | tail -n 1)" = "BENCH DUMPED" ]; then
        verdict=DUMPED
    elif [ $clean = 1 ] && [ -n "$dumps" ]; then
        echo "BENCH FAIL the run has no segment to dump" >> "$log"
    fi

    # Check that each dump was written
    if [ $verdict = DUMPED ]; then
        for dump in $dumps; do
            if [ ! -f "$dump" ] || [ ! -s "$dump" ]; then
                echo "BENCH FAIL no dump in $dump" >> "$log"
                verdict=FAIL
            fi
        done
    fi
    if [ $verdict = FAIL ]; then
        failed=$((failed + 1))
    else
        passed=$((passed + 1))
    fi
    printf "%-13s %s %6.1f s\n" "$run" "$verdict" "$seconds"
    grep -E "^(FIGURE|dump)" "$log" | sed 's/^/    /'
    if [ $verdict = FAIL ]; then
        grep -E "BENCH FAIL|%Error" "$log" | head -8 | sed 's/^/    /'
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
