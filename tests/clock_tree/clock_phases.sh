#!/bin/bash
# Usage: clock_phases.sh DEF BUILD_DIR OUT_DIR
# The parasitics are BUILD_DIR/handoff/ssu_slow.spef and ssu_fast.spef where both
# are newer than the DEF, and are otherwise extracted from the DEF's wires.
set -u
def=$1
build=$2
out=$3
script_dir=$(cd "$(dirname "$0")" && pwd)
jobs=${CLOCK_PHASES_JOBS:-4}

fail() {
    echo "clock phases: FAIL, $1"
    echo "0 passed, 1 failed"
    exit 1
}

[ -f "$def" ] || fail "no layout at $def"
mkdir -p "$out"
rm -f "$out"/*.phases "$out"/*.stages "$out"/*.stages.part "$out"/*.log "$out"/*.spef "$out"/phases.txt \
    "$out"/pins.txt "$out"/failures.txt
source "$script_dir/timer_sessions.sh"

# PARASITICS
spef_dir=$build/handoff
if current_spef; then
    parasitics=spef
elif routed "$def"; then
    parasitics=extract
else
    fail "$def has no routed wires and $spef_dir no parasitics newer than it"
fi
echo "clock phases: $def, parasitics: $parasitics"

# SESSIONS
# The shift sessions only trace the stages to their worst pins.
run_sessions "$script_dir/clock_phases.tcl" "clock phases" hr slow hr fast lr slow lr fast shift slow shift fast

# FIGURES
python3 "$script_dir/clock_phases.py" "$out"
