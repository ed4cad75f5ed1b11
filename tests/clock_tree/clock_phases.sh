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
rm -f "$out"/*.phases "$out"/*.log "$out"/*.spef "$out"/phases.txt "$out"/pins.txt

# PARASITICS
spef_dir=$build/handoff
if [ -f "$spef_dir/ssu_slow.spef" ] && [ -f "$spef_dir/ssu_fast.spef" ] \
    && [ "$spef_dir/ssu_slow.spef" -nt "$def" ] && [ "$spef_dir/ssu_fast.spef" -nt "$def" ]; then
    parasitics=spef
elif awk '/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } nets && /ROUTED/ { found = 1; exit } END { exit !found }' "$def"; then
    parasitics=extract
else
    fail "$def has no routed wires and $spef_dir no parasitics newer than it"
fi
echo "clock phases: $def, parasitics: $parasitics"

# SESSIONS
# One per mode and corner, each on one thread
session() {
    local mode=$1 corner=$2 source=extract
    if [ "$parasitics" = spef ]; then
        source=$spef_dir/ssu_$corner.spef
    fi
    CLOCK_PHASES_DEF=$def CLOCK_PHASES_MODE=$mode CLOCK_PHASES_CORNER=$corner \
    CLOCK_PHASES_PARASITICS=$source CLOCK_PHASES_OUT=$out \
        timeout 1800 openroad -no_init -exit "$script_dir/clock_phases.tcl" > "$out/${mode}_$corner.log" 2>&1
    local status=$?
    [ $status -eq 0 ] || echo "clock phases: session $mode $corner exit $status, see $out/${mode}_$corner.log"
}
export -f session
export def out parasitics spef_dir script_dir
printf '%s\n' "hr slow" "hr fast" "lr slow" "lr fast" | xargs -P "$jobs" -L 1 bash -c 'session $0 $1'

# FIGURES
python3 "$script_dir/clock_phases.py" "$out"
