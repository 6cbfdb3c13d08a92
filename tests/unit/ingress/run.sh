#!/bin/sh
# Build and run the ingress smoke test
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
entries=${WINDOW_ENTRIES:-16}
export WINDOW_ENTRIES=$entries
work=${INGRESS_BUILD:-$root/build/ingress}/window$entries
adder=${FP32_ADDER:-"$root/rtl/wue_fp32_add.v"}
icg=${ICG_MODEL:?set ICG_MODEL to a simulation model of ICGx1_ASAP7_75t_R}
mkdir -p "$work"
echo "generating cases for WINDOW_ENTRIES $entries"
python3 "$root/tests/unit/ingress/make_cases.py" "$work/cases"
echo "building testbench"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ingress_smoke_tb -GWINDOW_ENTRIES=$entries \
    -Mdir "$work/obj_smoke" -y "$root/rtl" $VERILATOR_FLAGS \
    "$root/tests/unit/ingress/ingress_smoke_tb.sv" "$root"/rtl/wue_ingress*.v \
    "$root/rtl/wue_clock_gate.v" $adder "$icg" > "$work/build.log" 2>&1
failed=0
for name in review_pairs review_lru hot_rows hot_lru steps credits short_steps random random_wide groups; do
    echo "case $name"
    "$work/obj_smoke/Vingress_smoke_tb" +case="$work/cases/$name" | tee "$work/$name.log" | grep -v '^-'
    tail -n 20 "$work/$name.log" | grep -q '^BENCH PASS' || failed=1
done
[ $failed -eq 0 ] && echo "SMOKE PASS" || { echo "SMOKE FAIL"; exit 1; }
