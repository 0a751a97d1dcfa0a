#!/usr/bin/env bash
# Usage: scripts/run_reset_x.sh [NETLIST]  (default build/ptc_top/1_synth.v; "none" runs the RTL alone)
# The run rtl_no_reset never asserts either reset pin, and rtl_cmp_unknown drives the compositor data unknown
# while valid is low, which the interface forbids. Each passes only if the bench then fails.
set -u
cd "$(dirname "$0")/.."

out=build/checks/reset_x
netlist=${1:-build/ptc_top/1_synth.v}
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
mkdir -p "$out"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
slice_files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/top/")))')
memories="tb/models/fakeram7_64x256.sv tb/models/fakeram7_256x32.sv"

# rtl
names=(rtl rtl_no_reset rtl_cmp_unknown)
images=(rtl rtl rtl)
arguments=("" "+reset_cycles=0" "+cmp_unknown")
expected=(pass fail fail)
built=()
if iverilog -g2012 -s reset_x_tb -o "$out/rtl.vvp" $files $memories tb/models/ICGx1_ASAP7_75t_R.sv \
        "$kit"/asap7sc7p5t_{AO,INVBUF,SIMPLE}_RVT_TT_201020.v tb/reset_x_tb.sv > "$out/rtl_build.log" 2>&1; then
    built+=(rtl)
else
    echo "rtl not built, see $out/rtl_build.log"
fi

# netlist with slice RTL
# The kit has Verilog models of its RVT cells only. LVT and SLVT cells share their function, so their models
# are the RVT files renamed, made here in the build directory. The empty models cover the tap cells of a
# placed netlist.
if [ "$netlist" != none ]; then
    names+=(netlist)
    images+=(netlist)
    arguments+=("")
    expected+=(pass)
    cells=()
    for model in "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$kit"/empty.v; do
        cells+=("$model")
        for vt in L SL; do
            mkdir -p "$out/cells/$vt"
            flavour="$out/cells/$vt/$(basename "$model")"
            sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$flavour"
            cells+=("$flavour")
        done
    done
    if [ -f "$netlist" ] && iverilog -g2012 -s reset_x_tb -o "$out/netlist.vvp" "$netlist" $slice_files $memories \
            "${cells[@]}" tb/reset_x_tb.sv > "$out/netlist_build.log" 2>&1; then
        built+=(netlist)
    else
        echo "netlist $netlist not built, see $out/netlist_build.log"
    fi
fi

# runs side by side, at most four
pids=()
for i in "${!names[@]}"; do
    rm -f "$out/${names[$i]}.log"
    pids[$i]=0
    if [[ " ${built[*]} " == *" ${images[$i]} "* ]]; then
        vvp -N "$out/${images[$i]}.vvp" ${arguments[$i]} > "$out/${names[$i]}.log" 2>&1 &
        pids[$i]=$!
    fi
done

passed=0
failed=0
for i in "${!names[@]}"; do
    status=1
    if [ "${pids[$i]}" -ne 0 ]; then
        wait "${pids[$i]}"
        status=$?
    fi
    log="$out/${names[$i]}.log"
    summary=$(tail -n 1 "$log" 2>/dev/null)
    verdict=fail
    if [ "${expected[$i]}" = pass ] && [ "$status" -eq 0 ] && [[ "$summary" =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
        verdict=pass
    fi
    if [ "${expected[$i]}" = fail ] && [ "$status" -ne 0 ] && [[ "$summary" =~ ,\ [1-9][0-9]*\ failed$ ]] && \
            grep -q " is unknown$" "$log"; then
        verdict=pass
    fi
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
        echo "pass ${names[$i]} (${summary})"
    else
        failed=$((failed + 1))
        echo "FAIL ${names[$i]} (expected the bench to ${expected[$i]}: ${summary:-no result}), see $log"
        grep -m 5 " is unknown$" "$log"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
