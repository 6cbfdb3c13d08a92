#!/usr/bin/env bash
# Scan shift check of one level
set -uo pipefail

level="$LEVEL"
out="$CHECKS_DIR/scan"
chain_file="${CHAIN_FILE:-$BUILD/scan_chains.txt}"
mkdir -p "$out"
started=$(date +%s)

finish() {
    echo "check_scan: $1 $level scan shift, $2 ($(($(date +%s) - started)) s)"
    [ "$1" = PASS ]
}

for file in "$CHECK_DB" "$chain_file"; do
    if [ ! -f "$file" ]; then
        echo "check_scan: $file not found"
        finish FAIL "input missing"
        exit 1
    fi
done

# List the synchronizer instances from the RTL
# The partitions are black boxes at the top, as in synthesis.
echo "check_scan: wue_sync instances of $level from the RTL"
blackbox=""
if [ -n "${BLOCKS:-}" ]; then
    blackbox="blackbox ${BLOCKS};"
fi
if ! "${YOSYS:-yosys}" -q -l "$out/sync.log" -p "read_verilog -sv $RTL_FILES; \
        read_verilog -lib rtl/models/fakeregfile_128x64.v tests/models/ICGx1_ASAP7_75t_R.v; \
        hierarchy -top $level; $blackbox setattr -mod -set keep_hierarchy 1 *wue_sync*; flatten; \
        select -write $out/sync_paths.txt t:*wue_sync*" >/dev/null 2>&1; then
    tail -5 "$out/sync.log"
    finish FAIL "yosys could not list the synchronizers"
    exit 1
fi
sed -e "s|^$level/||" "$out/sync_paths.txt" > "$out/sync_instances.txt"
echo "check_scan: $(wc -l < "$out/sync_instances.txt") synchronizers: $(tr '\n' ' ' < "$out/sync_instances.txt")"

# Trace the chains in the database and write the netlist
database=0
CHECK_OUT="$out" SYNC_FILE="$out/sync_instances.txt" CHAIN_FILE="$chain_file" \
    "$OPENROAD" -exit -no_init -threads "$THREADS" scripts/check_scan.tcl > "$out/database.log" 2>&1 || database=1
grep "^check_scan:" "$out/database.log"
if ! grep -q "^check_scan: PASS $level database checks" "$out/database.log"; then
    database=1
    grep -q "^check_scan: .* database checks" "$out/database.log" || tail -20 "$out/database.log"
fi

# Simulate the shift through every chain
block_chains=()
for block in ${BLOCKS:-}; do
    block_chains+=("$block=$BUILD_ROOT/$block/scan_chains.txt")
done
simulation=1
if [ -f "$out/$level.v" ] && [ -f "$out/routes.txt" ]; then
    "$PYTHON_EXE" scripts/check_scan.py --level "$level" --netlist "$out/$level.v" --chains "$chain_file" \
        --routes "$out/routes.txt" --blocks "$out/blocks.txt" --block-chains "${block_chains[@]}" \
        --liberty $LIB_FILES_TT \
        --models tests/models/ICGx1_ASAP7_75t_R.v rtl/models/fakeregfile_128x64.v \
        --out "$out" 2>&1 | tee "$out/simulation.log"
    grep -q "^check_scan: PASS" "$out/simulation.log" && simulation=0
else
    echo "check_scan: no netlist or chain routes, so nothing was simulated"
fi

if [ $database -ne 0 ] || [ $simulation -ne 0 ]; then
    finish FAIL "database checks $([ $database -eq 0 ] && echo passed || echo failed), simulation $([ $simulation -eq 0 ] && echo passed || echo failed)"
    exit 1
fi
finish PASS "$(grep -c '^chain ' "$chain_file") chains, database checks and simulation passed"
