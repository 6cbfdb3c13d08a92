#!/usr/bin/env bash
# Idle power against full load

set -u
cd "$(dirname "$0")/.."

power=${POWER_DIR:-build/hierarchy/power}
limit=${IDLE_LIMIT_PCT:-15}
yosys=${YOSYS:-yosys}
sta=${STA:-sta}
started=$(date +%s)
mkdir -p "$power"

progress() {
    echo "idle power: $1 ($(($(date +%s) - started)) s)"
}

fail() {
    echo "idle power: FAIL $1"
    exit 1
}

# Check the netlists
netlists=""
for level in wue_top wue_bank wue_ingress; do
    variable=FLAT_NETLIST_$level
    netlist=${!variable:-}
    [ -n "$netlist" ] && [ -f "$netlist" ] || fail "no netlist of $level (${netlist:-$variable unset})"
    netlists="$netlists $netlist"
done
[ -n "${LIB_FILES_TT:-}" ] || fail "LIB_FILES_TT is unset"

# Dumps given by POWER_IDLE_VCD and POWER_BUSY_VCD skip the simulation
idle_dump=${POWER_IDLE_VCD:-$power/idle.vcd}
busy_dump=${POWER_BUSY_VCD:-$power/busy.vcd}
simulate=1
if [ -n "${POWER_IDLE_VCD:-}" ] && [ -n "${POWER_BUSY_VCD:-}" ]; then
    simulate=0
    progress "using the dumps $idle_dump and $busy_dump"
fi

if [ $simulate = 1 ]; then

    # Write the cell models from the TT Liberty
    # Yosys turns each cell's function into a module. It skips the clock gate,
    # whose statetable it cannot read, so the testbench's own model stands in.
    models=$power/cells.v
    if [ ! -s "$models" ] || [ "$0" -nt "$models" ]; then
        progress "writing cell models to $models"
        commands=""
        for library in $LIB_FILES_TT; do
            commands="$commands read_liberty -ignore_miss_func $library;"
        done
        "$yosys" -q -p "$commands write_verilog -noattr $models.new" > "$power/cells.log" 2>&1 \
            || { tail -5 "$power/cells.log"; fail "Yosys could not write the cell models"; }
        # Keep the old file when nothing changed, so that the build stays current
        if cmp -s "$models.new" "$models"; then
            rm "$models.new"
        else
            mv "$models.new" "$models"
        fi
    fi
    if grep -q "^module ICG" "$models"; then
        fail "$models defines a clock gate, which would clash with the testbench's model"
    fi

    # Simulate the final netlists and dump each segment
    # The build is reused while it is newer than every source.
    sources="$netlists $models rtl/models/fakeregfile_128x64.v"
    binary=$power/bench/obj_trace/wue_tb
    rebuild=0
    for source in $sources tb/wue_tb.sv tests/models/ICGx1_ASAP7_75t_R.v; do
        [ -x "$binary" ] && [ "$binary" -nt "$source" ] || rebuild=1
    done
    for segment in idle busy; do
        dump=$power/$segment.vcd
        if [ $rebuild = 1 ]; then
            progress "building the gate-level testbench, log in $power/bench/build.log"
        fi
        progress "simulating the workload up to the end of the $segment segment"
        BENCH_DIR=$power/bench BENCH_TRACE=1 BENCH_BUILD=$rebuild BENCH_RUNS=workload \
            BENCH_SOURCES="$sources" BENCH_PLUSARGS="+vcd_$segment=$dump" \
            tests/run_bench.sh > "$power/bench_$segment.log" 2>&1
        status=$?
        sed 's/^/    /' "$power/bench_$segment.log"
        [ $status -eq 0 ] && grep -q "^workload *DUMPED" "$power/bench_$segment.log" \
            || fail "the gate-level workload run did not dump its $segment segment"
        rebuild=0
        progress "$segment segment dumped, $(du -h "$dump" | cut -f1)"
    done
fi

# Compute the power of each segment at TT
# The sessions run one after the other, because each can take over 13 GB.
for segment in idle busy; do
    dump=$idle_dump
    [ $segment = busy ] && dump=$busy_dump
    progress "computing the power of the $segment segment, log in $power/power_$segment.log"
    CORNER=TT CORNERS=TT POWER_SEGMENT=$segment POWER_VCD=$dump FLAT_REPORTS=${FLAT_REPORTS:-$power} \
        "$sta" -no_init -no_splash -threads "${POWER_THREADS:-4}" -exit scripts/idle_power.tcl > "$power/power_$segment.log" 2>&1
done
figures=""
for segment in idle busy; do
    grep -E "^idle power $segment: " "$power/power_$segment.log" | grep -v "^idle power [a-z]*: FAIL" | tail -n 1
    line=$(grep -E "^idle power $segment: standard cells " "$power/power_$segment.log" | tail -n 1)
    [ -n "$line" ] || { grep -E "FAIL|^Error" "$power/power_$segment.log" | head -5; fail "no power figure for the $segment segment"; }
    figures="$figures $(echo "$line" | sed -E 's/.*standard cells ([^ ]+) W.*/\1/')"
done
parasitics=$(grep -E "^idle power busy: standard cells " "$power/power_busy.log" | tail -n 1 | sed -E 's/.* W, [^,]*, //')

# Judge idle against full load
set -- $figures
awk -v idle="$1" -v busy="$2" -v limit="$limit" -v parasitics="$parasitics" 'BEGIN {
    if (busy <= 0) {
        printf "idle power: FAIL the sustained segment draws %s W\n", busy
        exit 1
    }
    share = 100 * idle / busy
    verdict = share <= limit ? "PASS" : "FAIL"
    printf "idle power: %s idle %.3f mW is %.1f%% of sustained %.3f mW (limit %d%%), standard cells at TT, %s\n",
        verdict, idle * 1000, share, busy * 1000, limit, parasitics
    exit verdict == "PASS" ? 0 : 1
}'
