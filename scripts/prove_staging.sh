#!/usr/bin/env bash
# Usage: scripts/prove_staging.sh proof|bad
# proof: every staging read is of one of the three slots behind the write slot (abc pdr must pass).
# bad:   the same rule with two slots must give a counterexample.
set -u
cd "$(dirname "$0")/.."

task="${1:-proof}"
case "$task" in
    proof) expected=PASS ;;
    bad) expected=FAIL ;;
    *) echo "unknown task $task"; exit 1 ;;
esac
if ! command -v sby > /dev/null 2>&1; then
    echo "missing tool: sby"
    exit 1
fi

out=build/formal/staging_window_$task
mkdir -p build/formal
(cd tb/formal && timeout 3600 sby -f -d "../../$out" staging_window.sby "$task") > "$out.log" 2>&1
verdict=$(head -n 1 "$out/status" 2>/dev/null | cut -d ' ' -f 1)
grep "summary: " "$out.log" | grep -v "Elapsed" | sed 's/^.*summary: //'

if [ "$verdict" = "$expected" ]; then
    echo "staging window $task: $verdict as expected"
    exit 0
fi
echo "staging window $task: ${verdict:-no verdict}, expected $expected (see $out.log)"
exit 1
