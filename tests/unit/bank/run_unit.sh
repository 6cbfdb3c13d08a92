#!/bin/bash
# Bank smoke test: reference vectors, Verilator build and run
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BANK_UNIT_DIR:-$root/build/bank/unit}
cd "$root"
fp32_sources=${FP32_SOURCES:-$(ls rtl/wue_fp32_*.v)}

echo "run_unit: writing vectors"
python3 tests/unit/bank/make_vectors.py "$out"

echo "run_unit: building with Verilator"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module wue_bank_unit_tb --Mdir "$out/obj" \
    tests/unit/bank/wue_bank_unit_tb.sv tests/models/ICGx1_ASAP7_75t_R.v \
    rtl/wue_bank*.v $fp32_sources \
    rtl/wue_sram_1r1w.v rtl/wue_clock_gate.v rtl/models/fakeregfile_128x64.v \
    > "$out/verilator.log" 2>&1 || { tail -30 "$out/verilator.log"; exit 1; }

echo "run_unit: running"
"$out/obj/Vwue_bank_unit_tb" +vectors="$out" | tee "$out/run.log"
tail -1 "$out/run.log" | grep -q "^BENCH PASS$"
