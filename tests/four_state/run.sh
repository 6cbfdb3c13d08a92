#!/bin/sh
# Four-state check of the control outputs after reset
set -e
cd "$(dirname "$0")/../.."
out=build/four_state
mkdir -p "$out"
echo "compile the RTL with Icarus"
iverilog -g2012 -o "$out/x.vvp" -s wue_top_x_tb tests/four_state/wue_top_x_tb.v \
    ${FOUR_STATE_SOURCES:-rtl/*.v} rtl/models/fakeregfile_128x64.v tests/models/ICGx1_ASAP7_75t_R.v
echo "simulate"
vvp -n "$out/x.vvp" | tee "$out/x.log"
grep -q '^PASS' "$out/x.log"
