#!/usr/bin/env bash
# Usage: scripts/run_bench_bad.sh
# Each bad case breaks one rule of the interface or the specification, in a copy of one RTL file made by
# a sed script of tests/cases/bad_bench or in what the bench expects, and passes only if its run fails
# with the message of the check that covers the rule.
set -u
cd "$(dirname "$0")/.."

out=build/checks/bench_bad
mkdir -p "$out"
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
top_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
slice_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/ptc_slice.json"))["files"]))')
memories="tb/models/fakeram7_64x256.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_R.sv"
cells="$kit/asap7sc7p5t_AO_RVT_TT_201020.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"

# name, level, sed script (none for the RTL as it is), plusargs, message the run must print
names=(bases_at_port late_disable regrant solid_release store_grant)
levels=(top top top slice slice)
scripts=(none pwrctl_late_disable merge_regrant pack_release store_grant)
edited=(none rtl/top/ptc_pwrctl.sv rtl/top/ptc_axi_wr.sv rtl/slice/ptc_pack.sv rtl/slice/ptc_slice.sv)
arguments=("+test=base_update +bases_at_port" "+test=power_cycle" "+test=workload" "+test=mix" "+test=stalls +seed=1")
messages=("slice [0-5]: write to [0-9a-f]*, expected tile write"
          "accepted beat [0-9]* while the codec is off"
          "two writes of slice [0-9] with no idle W cycle"
          "output FIFO count"
          "palette store map write of half [01] waits 2 cycles")

passed=0
failed=0
for i in "${!names[@]}"; do
    name=${names[$i]}
    files=$top_files
    top=ptc_top_tb
    extra="$cells tb/ptc_top_tb.sv"
    if [ "${levels[$i]}" = slice ]; then
        files=$slice_files
        top=ptc_slice_tb
        extra="tb/ptc_slice_tb.sv tb/ptc_slice_checks.sv"
    fi
    mkdir -p "$out/$name"
    if [ "${scripts[$i]}" != none ]; then
        copy="$out/$name/$(basename "${edited[$i]}")"
        sed -f "tests/cases/bad_bench/${scripts[$i]}.sed" "${edited[$i]}" > "$copy"
        if cmp -s "${edited[$i]}" "$copy"; then
            failed=$((failed + 1))
            echo "FAIL $name: tests/cases/bad_bench/${scripts[$i]}.sed changed nothing in ${edited[$i]}"
            continue
        fi
        files=${files/${edited[$i]}/$copy}
    fi

    if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-TIMESCALEMOD -Wno-ZERODLY --build-jobs 4 --Mdir "$out/$name/obj" --top-module $top -o bench \
            $files $memories $extra > "$out/$name.build.log" 2>&1; then
        failed=$((failed + 1))
        echo "FAIL $name: not built, see $out/$name.build.log"
        continue
    fi

    log="$out/$name.log"
    "$out/$name/obj/bench" ${arguments[$i]} +period_ns=0.943 > "$log" 2>&1
    if grep -q "^BENCH PASS$" "$log" && ! grep -q "%Error" "$log"; then
        failed=$((failed + 1))
        echo "FAIL $name: the bench passed"
    elif grep -q "${messages[$i]}" "$log"; then
        passed=$((passed + 1))
        echo "pass $name: $(grep -m 1 "${messages[$i]}" "$log")"
    else
        failed=$((failed + 1))
        echo "FAIL $name: the bench failed without the expected message, see $log"
        grep -m 3 "%Error\|^ERROR" "$log"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
