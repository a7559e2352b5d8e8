#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
units="$*"
[ -n "$units" ] || units="reciprocal white guided"
status=0
mkdir -p build/unit
for unit in $units; do
    top=$(tail -n 1 "tests/unit/$unit.f" | sed 's#.*/##; s#\.sv$##')
    if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-TIMESCALEMOD --top-module "$top" \
            -Mdir "build/unit/$unit" -f "tests/unit/$unit.f" -o sim > "build/unit/$unit.build.log" 2>&1; then
        echo "$unit: build failed, see build/unit/$unit.build.log"
        status=1
        continue
    fi
    for seed in 1 2 3; do
        result=$("build/unit/$unit/sim" "+seed=$seed" 2>&1 | grep -E "BENCH (PASS|FAIL)" | tail -n 1)
        echo "$unit seed $seed: ${result:-no result}"
        [ "$result" = "BENCH PASS" ] || status=1
    done
done
exit $status
