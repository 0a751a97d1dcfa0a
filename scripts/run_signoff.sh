#!/usr/bin/env bash
# usage: scripts/run_signoff.sh
# Builds both levels to GDS and their views, then runs sign-off at each level and the project's own checks.
# Work that reads different inputs runs side by side: the slice's sign-off while the top is built, and the own
# checks on the final netlists while the top's sign-off runs. Every step runs even when an earlier one fails, unless
# a level could not be built; the script fails if any step did not pass. SIGNOFF OPEN counts as passed here,
# because its open items are the ones listed in signoff/pending. The top's sign-off writes its figures to
# runs/signoff.csv (--record).
set -u
cd "$(dirname "$0")/.."

log=build/signoff/make_signoff
mkdir -p "$log"
results=$log/results.txt
: > "$results"

step() {
    local name="$1"
    shift
    local start=$SECONDS
    if "$@" > "$log/$name.log" 2>&1; then
        echo "PASS $name $((SECONDS - start)) s" | tee -a "$results"
    else
        echo "FAIL $name $((SECONDS - start)) s, see $log/$name.log" | tee -a "$results"
    fi
}

# rejects NAME COMMAND...: passes when the command fails, for a check shown a bad input
rejects() {
    local name="$1"
    shift
    if "$@" > "$log/$name.log" 2>&1; then
        echo "FAIL $name, the bad input passed" | tee -a "$results"
    else
        echo "PASS $name, bad input rejected" | tee -a "$results"
    fi
}

summary() {
    local passed failed
    passed=$(grep -c '^PASS' "$results")
    failed=$(grep -c '^FAIL' "$results")
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}

own_checks() {
    local target
    for target in check-flat-timing check-flat-timing-bad test-scan-flush test-scan-flush-bad \
            test-acceptance check-vt-slice check-vt-top check-vt-bad \
            check-clamps check-clamps-bad check-reset-fanout check-reset-fanout-bad check-enables check-enables-bad check-floorplan-slice check-floorplan-top top-ir check-upf check-upf-bad; do
        step "$target" make "$target"
    done
    rejects check-floorplan-slice-bad make check-floorplan-slice-bad
    rejects check-floorplan-top-bad make check-floorplan-top-bad
}

start=$SECONDS
step slice_views make slice-views
if grep -q '^FAIL slice_views' "$results"; then
    summary
    exit 1
fi

# the top is built on the slice's views while the slice is signed off; the top's levels check reads that verdict
step top_views make top-views &
top_build=$!
step signoff_slice signoff run signoff/ptc_slice.toml -j 4
wait "$top_build"
if grep -q '^FAIL top_views' "$results"; then
    summary
    exit 1
fi

step signoff_top signoff run signoff/ptc_top.toml -j 8 --record &
top_signoff=$!
own_checks
wait "$top_signoff"

echo "wall time $((SECONDS - start)) s" | tee -a "$log/wall_time.txt"
summary
