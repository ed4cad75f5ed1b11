#!/bin/bash
# Usage: clock_phases_bad.sh DEF BUILD_DIR OUT_DIR [LOAD_PF [NET]]
# Passes only if the phase check fails on parasitics that give one clock gate's
# stage net (NET, see load_gate.py) LOAD_PF more to ground (default 0.3 pF), and
# every failure that the layout's own parasitics do not give is at a pin of that gate.
set -u
def=$1
build=$2
out=$3
load=${4:-0.3}
net=${5:-stage}
script_dir=$(cd "$(dirname "$0")" && pwd)

verdict_fail() {
    echo "clock_phases_bad: FAIL, $1"
    echo "0 passed, 1 failed"
    exit 1
}

# BAD PARASITICS
# Both corners get the load on the same gate, in a build folder of their own.
mkdir -p "$out/build/handoff"
rm -f "$out"/build/handoff/*.spef "$out"/load_*.log "$out"/*.rpt
for corner in slow fast; do
    [ -f "$build/handoff/ssu_$corner.spef" ] || verdict_fail "no $build/handoff/ssu_$corner.spef"
    python3 "$script_dir/load_gate.py" "$build/handoff/ssu_$corner.spef" "$out/build/handoff/ssu_$corner.spef" \
        "$load" "$net" > "$out/load_$corner.log" 2>&1 || { cat "$out/load_$corner.log"; verdict_fail "no loaded SPEF"; }
    cat "$out/load_$corner.log"
done
gate=$(sed -n 's/^gate loaded: \(\S*\) .*/\1/p' "$out/load_slow.log")
[ "$gate" = "$(sed -n 's/^gate loaded: \(\S*\) .*/\1/p' "$out/load_fast.log")" ] || verdict_fail "the corners loaded different gates"

# RUNS
# The layout's own parasitics first, since a layout that misses the bar fails
# at pins of its own.
"$script_dir/clock_phases.sh" "$def" "$build" "$out/clean" > "$out/clean.rpt" 2>&1
clean_status=$?
status=0
"$script_dir/clock_phases.sh" "$def" "$out/build" "$out/bad" > "$out/bad.rpt" 2>&1 || status=$?
grep -E '^(FAIL clock_phase_|clock phases:)|passed,' "$out/bad.rpt"
for run in clean bad; do
    [ -f "$out/$run/failures.txt" ] || verdict_fail "the $run run left no list of failures"
done

# VERDICT
# Failures are compared without their figures. Every new one must be a pin of the
# loaded gate, and one of them must be in hr at the slow corner.
strip() {
    awk '$1 == "pin" { print $1, $2, $3, $4, $5, $6; next } { print }' "$1" | sort -u
}
comm -13 <(strip "$out/clean/failures.txt") <(strip "$out/bad/failures.txt") > "$out/new_failures.txt"
new=$(wc -l < "$out/new_failures.txt")
own=$(awk -v gate="$gate" '$1 == "pin" && $5 == gate' "$out/new_failures.txt" | wc -l)
own_hr_slow=$(awk -v gate="$gate" '$1 == "pin" && $2 == "hr" && $3 == "slow" && $5 == gate' "$out/new_failures.txt" | wc -l)
echo "loaded gate $gate: check exit $status (own parasitics $clean_status), $new new failures," \
    "$own at the gate's pins, $own_hr_slow of them in hr slow, $((new - own)) elsewhere"
if [ "$status" -eq 1 ] && [ "$own_hr_slow" -gt 0 ] && [ "$own" -eq "$new" ]; then
    echo "clock_phases_bad: PASS, the check fails at the pins of the loaded gate and nowhere new"
    echo "1 passed, 0 failed"
    exit 0
fi
verdict_fail "expected exit 1 with new failures in hr slow, and only at the pins of $gate"
