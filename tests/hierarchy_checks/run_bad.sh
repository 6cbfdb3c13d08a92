#!/usr/bin/env bash
# Bad inputs for the hierarchy checks

set -u
cd "$(dirname "$0")/../.."

stage=${FLAT_STAGE:-4_place}
bad=build/hierarchy/bad
mkdir -p "$bad/reports"
passed=0
failed=0

progress() {
    echo "bad inputs: $1"
}

# Count a case as passed when the check fails with the expected reason
expect_fail() {
    local name=$1 pattern=$2 log=$3
    local line
    line=$(grep -E ": FAIL" "$log" | tail -n 1)
    if [ -n "$line" ] && echo "$line" | grep -q -E "$pattern"; then
        echo "  $name: failed as expected: $line"
        passed=$((passed + 1))
    else
        echo "  $name: did not fail as expected (wanted /$pattern/), last lines of $log:"
        tail -n 3 "$log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

# Take the sessions' environment from make
makefiles="-f Makefile"
grep -q "flow/hierarchy.mk" Makefile || makefiles="-f Makefile -f flow/hierarchy.mk"
flat_env=$(make -s --no-print-directory $makefiles FLAT_STAGE=$stage FLAT_ESTIMATE=1 --eval 'print-flat-env: ; $(info \
    $(FLAT_ENV) LIB_FILES_SS="$(LIB_FILES_SS)" LIB_FILES_TT="$(LIB_FILES_TT)" LIB_FILES_FF="$(LIB_FILES_FF)")@:' print-flat-env)
top=$(make -s --no-print-directory $makefiles FLAT_STAGE=$stage --eval 'print-top: ; @echo $(call flat_netlist,wue_top)' print-top)
make -s --no-print-directory $makefiles FLAT_STAGE=$stage FLAT_ESTIMATE=1 flat-netlists || {
    echo "bad inputs: FAIL no netlists of stage $stage"
    echo "0 passed, 1 failed"
    exit 1
}

session() {
    local log=$1
    shift
    eval "env $flat_env FLAT_REPORTS=$bad/reports CORNER=SS CORNERS=SS FLAT_MODE=func FLAT_SDC=sdc/wue_top.func.sdc $*" \
        sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$log" 2>&1
}

# Top netlist that defines a partition module
progress "top netlist that defines wue_bank"
cp "$top" "$bad/top_defines_bank.v"
printf 'module wue_bank (clk);\n input clk;\nendmodule\n' >> "$bad/top_defines_bank.v"
session "$bad/top_defines_bank.log" FLAT_NETLIST_wue_top=$bad/top_defines_bank.v
expect_fail "top defines a partition" "defines module wue_bank" "$bad/top_defines_bank.log"

# Partition view loaded beside its netlist
view=build/wue_bank/views/wue_bank.SS.lib
if [ -f "$view" ]; then
    progress "Liberty view of wue_bank loaded"
    session "$bad/bank_view.log" BLOCK_LIBS_SS=$view
    expect_fail "partition view loaded" "Liberty view of wue_bank" "$bad/bank_view.log"
else
    echo "  partition view loaded: no view $view to load"
    failed=$((failed + 1))
fi

# Final timing without parasitics
progress "no SPEF and no FLAT_ESTIMATE"
session "$bad/no_spef.log" FLAT_ESTIMATE=0 FLAT_SPEF_wue_top= FLAT_SPEF_wue_bank= FLAT_SPEF_wue_ingress=
expect_fail "no parasitics" "no SPEF for wue_top" "$bad/no_spef.log"

# Clock buffer chain before the ingress clock pin
# The good netlists set the skew limit one picosecond above their own spread,
# so only the delay of the chain can push the bad copy over it.
progress "measuring the good netlists' skew, without parasitics"
session "$bad/skew_good.log" FLAT_SPEF_wue_top= FLAT_SPEF_wue_bank= FLAT_SPEF_wue_ingress= FLAT_SKEW=1 SKEW_LIMIT=1000000
good_line=$(grep "^hierarchy skew SS func: " "$bad/skew_good.log" | tail -n 1)
good_spread=$(echo "$good_line" | sed -n -E 's/.*: [A-Z]+ clk ([0-9.]+) ps.*/\1/p')
good_setup=$(grep "^flat timing SS func: " "$bad/skew_good.log" | sed -n -E 's/.*boundary setup ([-0-9.]+).*/\1/p')
if [ -z "$good_spread" ] || [ -z "$good_setup" ]; then
    echo "  skew: the good netlists gave no figure, last lines of $bad/skew_good.log:"
    tail -n 3 "$bad/skew_good.log" | sed 's/^/    /'
    failed=$((failed + 1))
else
    limit=$(awk -v spread="$good_spread" 'BEGIN { printf "%d", spread + 1 }')
    echo "  good netlists: $good_line"
    progress "a hundred buffers before u_ingress/clk, skew limit $limit ps"
    perl -0777 -pe '
        s/(wue_ingress u_ingress \(.*?\.clk\()\s*([^\s)]+)\s*\)/$1bad_clock_100)/s or die "no clock pin on u_ingress\n";
        my $net = $2;
        my $chain = "";
        $chain .= " wire bad_clock_$_;\n" for 1 .. 100;
        $chain .= " BUFx2_ASAP7_75t_R bad_clock_buffer_$_ (.A(" . ($_ == 1 ? $net : "bad_clock_" . ($_ - 1)) . "), .Y(bad_clock_$_));\n" for 1 .. 100;
        s/^endmodule/${chain}endmodule/m;
    ' "$top" > "$bad/top_clock_chain.v" || failed=$((failed + 1))
    session "$bad/skew_bad.log" FLAT_NETLIST_wue_top=$bad/top_clock_chain.v FLAT_SPEF_wue_top= FLAT_SPEF_wue_bank= \
        FLAT_SPEF_wue_ingress= FLAT_SKEW=1 SKEW_LIMIT=$limit
    grep "^hierarchy skew SS func: " "$bad/skew_bad.log" > "$bad/skew_bad.summary"
    expect_fail "clock chain, skew" "clk [0-9.]+ ps over [0-9]+ pins, .*limit $limit ps" "$bad/skew_bad.summary"

    # The later ingress clock must also worsen the slack of paths out of the ingress
    bad_setup=$(grep "^flat timing SS func: " "$bad/skew_bad.log" | sed -n -E 's/.*boundary setup ([-0-9.]+).*/\1/p')
    if [ -n "$bad_setup" ] && awk -v good="$good_setup" -v bad="$bad_setup" 'BEGIN { exit !(bad < good - 100) }'; then
        echo "  clock chain, timing: worst boundary setup slack went from $good_setup to $bad_setup ps"
        passed=$((passed + 1))
    else
        echo "  clock chain, timing: worst boundary setup slack went from $good_setup to ${bad_setup:-nothing} ps, expected a loss over 100 ps"
        failed=$((failed + 1))
    fi
fi

# Idle segment with the sustained segment's activity
busy=build/hierarchy/power/busy.vcd
if [ -s "$busy" ]; then
    progress "idle power with the sustained activity in both segments"
    eval "env $flat_env FLAT_REPORTS=$bad/reports POWER_DIR=$bad/power POWER_IDLE_VCD=$busy POWER_BUSY_VCD=$busy" \
        scripts/idle_power.sh > "$bad/idle_power.log" 2>&1
    expect_fail "busy activity as idle" "idle .* is 100.0% of sustained" "$bad/idle_power.log"
else
    echo "  busy activity as idle: no dump $busy, run make idle-power first"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
