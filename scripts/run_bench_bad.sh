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
names=(bases_at_port late_disable regrant drain_gate stale_idle reset_view solid_release store_grant start_hold start_steps
       row7_wait read_room)
levels=(top top top top top top slice slice slice_ports slice slice slice)
scripts=(none pwrctl_late_disable merge_regrant pwrctl_enable_gate ring_stale_idle ring_reset_view pack_release store_grant
         pack_start_hold pack_start_hold stage_row7_wait pack_read_room)
edited=(none rtl/top/ptc_pwrctl.sv rtl/top/ptc_axi_wr.sv rtl/top/ptc_pwrctl.sv rtl/top/ptc_ring.sv rtl/top/ptc_ring.sv
        rtl/slice/ptc_pack.sv rtl/slice/ptc_slice.sv rtl/slice/ptc_pack.sv rtl/slice/ptc_pack.sv rtl/slice/ptc_stage.sv
        rtl/slice/ptc_pack.sv)
arguments=("+test=base_update +bases_at_port" "+test=power_cycle" "+test=workload" "+test=power_cycle" "+test=ring_reset"
           "+test=core_reset" "+test=mix" "+test=stalls +seed=1" "+test=headers +seed=3" "+test=headers +seed=3" "+test=mix"
           "+test=pal7")
messages=("slice [0-5]: write to [0-9a-f]*, expected tile write"
          "accepted beat [0-9]* while the codec is off"
          "two writes of slice [0-9] with no idle W cycle"
          "stream 2: no frame_done in [0-9]* captures after codec_enable 0"
          "after the codec disable reads idle 1 with the tile's writes outstanding"
          "into a core reset after the run: port 0 tile_count [0-9]*, expected 0"
          "output FIFO count"
          "palette store map write of half [01] waits 2 cycles"
          "tile [0-9a-f]* latency [0-9]* cycles, limit 20"
          "first staging read [0-9]* cycles after the tile's row 7"
          "row 7 leaves the row FIFO [0-9]* cycles after the tile's last beat"
          "a staging read waits while out_ready has been high since reset")

passed=0
failed=0
for i in "${!names[@]}"; do
    name=${names[$i]}
    files=$top_files
    top=ptc_top_tb
    extra="$cells tb/ptc_top_tb.sv"
    if [ "${levels[$i]}" != top ]; then
        files=$slice_files
        top=ptc_slice_tb
        extra="tb/ptc_slice_tb.sv tb/ptc_slice_checks.sv"
    fi

    # the bench alone, as sign-off runs it, so that the internal checks do not stop the run first
    if [ "${levels[$i]}" = slice_ports ]; then
        extra="tb/ptc_slice_tb.sv"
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
