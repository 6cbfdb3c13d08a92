#!/bin/sh
# Unmatched constraint check

set -eu

log=$1
echo "check_sdc_log: reading $log"

# Find OpenSTA's warnings for names and objects that match nothing
if grep -E '\[(WARNING|ERROR) STA-[0-9]+\] .*(not found|no valid objects)' "$log"; then
    echo "check_sdc_log: FAIL, a constraint in $log matches nothing"
    exit 1
fi
echo "check_sdc_log: PASS"
