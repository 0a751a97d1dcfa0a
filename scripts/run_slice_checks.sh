#!/usr/bin/env bash
# Usage: scripts/run_slice_checks.sh
# The slice testbench with the internal rules of tb/ptc_slice_checks.sv bound into the slice. Every run
# must pass and print the checks' summary, which shows that they were built in.
set -u
cd "$(dirname "$0")/.."

out=build/checks/slice_checks
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/ptc_slice.json"))["files"]))')

if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-TIMESCALEMOD --build-jobs 4 --Mdir "$out/obj" --top-module ptc_slice_tb -o bench \
        $files tb/models/fakeram7_64x256.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_R.sv \
        tb/ptc_slice_tb.sv tb/ptc_slice_checks.sv > "$out/build.log" 2>&1; then
    grep -m 5 "%Error" "$out/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

runs=("+test=mix" "+test=frames" "+test=stalls +seed=1" "+test=stalls +seed=2" "+test=stalls +seed=3"
      "+test=reset +seed=1" "+test=headers +seed=3")
passed=0
failed=0
for run in "${runs[@]}"; do
    log="$out/$(echo "$run" | tr -d '+' | tr ' =' '_-').log"
    "$out/obj/bench" $run +period_ns=0.943 > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q "^BENCH PASS$" "$log" && ! grep -q "%Error" "$log" && grep -q "^slice checks" "$log"; then
        passed=$((passed + 1))
        echo "pass $run: $(grep "^slice checks" "$log" | cut -d: -f2-)"
    else
        failed=$((failed + 1))
        echo "FAIL $run, see $log"
        grep -m 3 "%Error\|^ERROR" "$log"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
