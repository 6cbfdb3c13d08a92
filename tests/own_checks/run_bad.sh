#!/usr/bin/env bash
# Own layout checks on bad inputs
set -uo pipefail
cd "$(dirname "$0")/../.."

out="${BAD_DIR:-build/own_checks/bad}"
threads="${THREADS:-4}"
mkdir -p "$out"
openroad="openroad -exit -no_init -threads $threads"
make_checks="make --no-print-directory THREADS=$threads"
if ! grep -q "^-include flow/checks.mk" Makefile; then
    make_checks="$make_checks -f Makefile -f flow/checks.mk"
fi
expected=0
unexpected=""

# Read a variable of the flow for one level
flow_variable() {
    make --no-print-directory -s -f - print LEVEL="$1" <<EOF
include Makefile
print:
	@echo \$($2)
EOF
}

# Run one check and compare its outcome with the one wanted
run_check() {
    local want="$1" name="$2"
    shift 2
    local log="$out/$name.log"
    echo "run_bad: $name, $want wanted"
    $make_checks "$@" > "$log" 2>&1
    local status=$?
    grep -E "^check[_-][a-z_]+: (PASS|FAIL)" "$log" | tail -n 3
    if { [ "$want" = FAIL ] && [ $status -ne 0 ]; } || { [ "$want" = PASS ] && [ $status -eq 0 ]; }; then
        expected=$((expected + 1))
    else
        unexpected="$unexpected $name"
        echo "run_bad: $name gave exit status $status, $want wanted"
    fi
}

# Build a database with a script of tests/own_checks
build_db() {
    local script="$1" log="$out/$(basename "$1" .tcl).log"
    shift
    echo "run_bad: $script"
    if ! env "$@" $openroad "$script" > "$log" 2>&1; then
        tail -20 "$log"
        unexpected="$unexpected $(basename "$script" .tcl)"
        return 1
    fi
    grep "^make_" "$log"
}

bank_db=build/wue_bank/4_place.odb
top_db=build/wue_top/4_place.odb

# Scan: two flops of bank chain 0 with their SI swapped
build_db tests/own_checks/make_bad_scan.tcl SOURCE_DB=$bank_db TARGET_DB=$out/scan_swapped.odb \
    CHAIN_FILE=build/wue_bank/scan_chains.txt &&
    run_check FAIL scan_swapped check-scan LEVEL=wue_bank CHECK_DB=$out/scan_swapped.odb CHECKS_DIR=$out/scan_swapped

# SLVT: every second cell of the top swapped to SLVT
build_db tests/own_checks/make_bad_slvt.tcl SOURCE_DB=$top_db TARGET_DB=$out/slvt_swapped.odb &&
    run_check FAIL slvt_swapped check-slvt LEVEL=wue_top CHECK_DB=$out/slvt_swapped.odb CHECKS_DIR=$out/slvt_swapped

# Hold area: hold buffers over 12% of the top's cell area
build_db tests/own_checks/make_bad_hold.tcl SOURCE_DB=$top_db TARGET_DB=$out/hold_added.odb &&
    run_check FAIL hold_added check-hold-area LEVEL=wue_top CHECK_DB=$out/hold_added.odb CHECKS_DIR=$out/hold_added

# Clock slew: a tree on a copy of the bank, then one of its nets loaded
# The placed bank has no tree, so a plain tree is built first to give a passing reference.
build_db tests/own_checks/make_clock_tree.tcl SOURCE_DB=$bank_db TARGET_DB=$out/clock_tree.odb FLOW_DIR=flow \
    SDC_FUNC=sdc/wue_bank.func.sdc PLATFORM_DIR="$(flow_variable wue_bank PLATFORM_DIR)" \
    LIB_FILES_TT="$(flow_variable wue_bank LIB_FILES_TT)" MACRO_LIBS="$(flow_variable wue_bank MACRO_LIBS)" \
    BLOCK_LIBS_TT= &&
    run_check PASS clock_tree check-clock-slew LEVEL=wue_bank CHECK_DB=$out/clock_tree.odb CHECK_ESTIMATE=1 \
        CHECKS_DIR=$out/clock_tree &&
    build_db tests/own_checks/make_bad_clock.tcl SOURCE_DB=$out/clock_tree.odb TARGET_DB=$out/clock_loaded.odb &&
    run_check FAIL clock_loaded check-clock-slew LEVEL=wue_bank CHECK_DB=$out/clock_loaded.odb CHECK_ESTIMATE=1 \
        CHECKS_DIR=$out/clock_loaded

# Clock slew without parasitics must fail too
run_check FAIL clock_no_spef check-clock-slew LEVEL=wue_bank CHECK_DB=$out/clock_tree.odb \
    CHECK_SPEF=$out/missing.spef CHECKS_DIR=$out/clock_no_spef

# Layers: wires on M2 to M5 in the bank, then one more on M6
build_db tests/own_checks/make_bad_layers.tcl SOURCE_DB=$bank_db TARGET_DB=$out/layers_low.odb EXTRA_LAYERS= &&
    run_check PASS layers_low check-layers LEVEL=wue_bank CHECK_DB=$out/layers_low.odb CHECKS_DIR=$out/layers_low
build_db tests/own_checks/make_bad_layers.tcl SOURCE_DB=$bank_db TARGET_DB=$out/layers_high.odb EXTRA_LAYERS=M6 &&
    run_check FAIL layers_high check-layers LEVEL=wue_bank CHECK_DB=$out/layers_high.odb CHECKS_DIR=$out/layers_high

if [ -n "$unexpected" ]; then
    echo "run_bad: FAIL, $expected outcomes as wanted, unexpected:$unexpected"
    exit 1
fi
echo "run_bad: PASS, $expected outcomes as wanted, every check failed on its bad input"
