#!/bin/bash
# Usage: clock_phases_bad.sh DEF BUILD_DIR OUT_DIR [LOAD_PF]
# Passes only if the phase check fails, at the flops of one clock gate, on parasitics
# that give that gate's output LOAD_PF more to ground (default 0.3 pF).
set -u
def=$1
build=$2
out=$3
load=${4:-0.3}
script_dir=$(cd "$(dirname "$0")" && pwd)

verdict_fail() {
    echo "clock_phases_bad: FAIL, $1"
    echo "0 passed, 1 failed"
    exit 1
}

# BAD PARASITICS
# Both corners get the load on the same gate, in a build folder of their own.
mkdir -p "$out/build/handoff"
rm -f "$out"/build/handoff/*.spef "$out"/load_*.log
for corner in slow fast; do
    [ -f "$build/handoff/ssu_$corner.spef" ] || verdict_fail "no $build/handoff/ssu_$corner.spef"
    python3 "$script_dir/load_gate.py" "$build/handoff/ssu_$corner.spef" "$out/build/handoff/ssu_$corner.spef" \
        "$load" > "$out/load_$corner.log" 2>&1 || { cat "$out/load_$corner.log"; verdict_fail "no loaded SPEF"; }
    cat "$out/load_$corner.log"
done
gate=$(sed -n 's/^gate loaded: \(\S*\) .*/\1/p' "$out/load_slow.log")
[ "$gate" = "$(sed -n 's/^gate loaded: \(\S*\) .*/\1/p' "$out/load_fast.log")" ] || verdict_fail "the corners loaded different gates"

# RUN
status=0
"$script_dir/clock_phases.sh" "$def" "$out/build" "$out/bad" > "$out/bad.rpt" 2>&1 || status=$?
grep -E '^(FAIL|clock phases:)|passed,' "$out/bad.rpt"

# VERDICT
# The high phase in hr at the slow corner must fail, and every failure must be
# a phase at a flop of the loaded gate.
failures=$(grep -c '^FAIL ' "$out/bad.rpt")
required=$(grep -c '^FAIL clock_phase_gated_high_hr_slow_ns ' "$out/bad.rpt")
foreign=0
while read -r name value unit sign limit at pin; do
    if [[ ! $name =~ ^clock_phase_gated_(high|low)_(hr|lr)_(slow|fast)_ns$ ]] \
        || ! awk -v pin="$pin" -v gate="$gate" '$1 == pin && $3 == gate { found = 1 } END { exit !found }' "$out/bad/pins.txt"; then
        foreign=$((foreign + 1))
    fi
done < <(sed -n 's/^FAIL //p' "$out/bad.rpt")
echo "loaded gate $gate: check exit $status, $failures failures, hr slow high phase failed: $required," \
    "failures elsewhere: $foreign"
if [ "$status" -eq 1 ] && [ "$required" -eq 1 ] && [ "$foreign" -eq 0 ]; then
    echo "clock_phases_bad: PASS, the check fails at the flops of the loaded gate"
    echo "1 passed, 0 failed"
    exit 0
fi
verdict_fail "expected exit 1 with the hr slow high phase failing, and only at the flops of $gate"
