#!/bin/bash
# Usage: clock_figures.sh DEF OUT_DIR [PARASITICS]
# PARASITICS: spef (the layout's own per corner), extract, placement (estimate), or
# auto (default): spef where both corners' files exist, else extract.
set -u
def=$1
out=$2
parasitics=${3:-auto}
script_dir=$(dirname "$0")
spef_dir=${CLOCK_FIGURES_SPEF_DIR:-build/ssu/handoff}
jobs=${CLOCK_FIGURES_JOBS:-4}

if [ ! -f "$def" ]; then
    echo "clock figures: no layout at $def"
    echo "0 passed, 1 failed"
    exit 1
fi
mkdir -p "$out"
rm -f "$out"/*.arrivals "$out"/*.spef "$out"/figures.txt

# PARASITICS
# Extraction needs routed wires, and the SPEF files must be newer than the layout.
if [ "$parasitics" = auto ]; then
    if [ -f "$spef_dir/ssu_slow.spef" ] && [ -f "$spef_dir/ssu_fast.spef" ] \
        && [ "$spef_dir/ssu_slow.spef" -nt "$def" ] && [ "$spef_dir/ssu_fast.spef" -nt "$def" ]; then
        parasitics=spef
    else
        parasitics=extract
    fi
fi
routed() {
    awk '/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } nets && /ROUTED/ { found = 1; exit } END { exit !found }' "$1"
}
if [ "$parasitics" = extract ] && ! routed "$def"; then
    echo "clock figures: $def has no routed wires to extract"
    echo "0 passed, 1 failed"
    exit 1
fi
echo "clock figures: $def, parasitics: $parasitics"

# SESSIONS
# One session per mode and corner, each on one thread.
session() {
    local mode=$1 corner=$2 source=$parasitics
    if [ "$source" = spef ]; then
        source=$spef_dir/ssu_$corner.spef
    fi
    CLOCK_FIGURES_DEF=$def CLOCK_FIGURES_MODE=$mode CLOCK_FIGURES_CORNER=$corner \
    CLOCK_FIGURES_PARASITICS=$source CLOCK_FIGURES_OUT=$out \
        timeout 1800 openroad -no_init -exit "$script_dir/clock_figures.tcl" > "$out/${mode}_$corner.log" 2>&1
    local status=$?
    [ $status -eq 0 ] || echo "clock figures: session $mode $corner exit $status, see $out/${mode}_$corner.log"
}
export -f session
export def out parasitics spef_dir script_dir
printf '%s\n' "hr slow" "hr fast" "lr slow" "lr fast" "shift slow" "shift fast" \
    | xargs -P "$jobs" -L 1 bash -c 'session $0 $1'

# FIGURES
tclsh "$script_dir/clock_figures.tcl" summary "$out"
