#!/bin/sh
# Run the top-level smoke test on the stand-in partitions
set -e
cd "$(dirname "$0")/../../.."
out=build/top/smoke
mkdir -p "$out"
echo "lint with port-only partitions"
verilator --lint-only -Wall --top-module wue_top tests/unit/top/lint.vlt \
    rtl/wue_top*.v rtl/wue_sync.v tests/unit/top/doubles/ports/wue_ingress.v tests/unit/top/doubles/ports/wue_bank.v
echo "compile smoke test"
iverilog -g2005 -o "$out/smoke.vvp" tests/unit/top/wue_top_smoke_tb.v \
    rtl/wue_top*.v rtl/wue_sync.v tests/unit/top/doubles/wue_ingress.v tests/unit/top/doubles/wue_bank.v
echo "run smoke test"
vvp -n "$out/smoke.vvp" | tee "$out/smoke.log"
grep -qx PASS "$out/smoke.log"
! grep -q '^FAIL' "$out/smoke.log"
