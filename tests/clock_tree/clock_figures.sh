#!/bin/bash
# Usage: clock_figures.sh DEF OUT_DIR [PARASITICS]
# PARASITICS: spef (the layout's own per corner), extract, placement (estimate), or
# auto (default): spef where both corners' files exist, else extract.
set -u
def=$1
out=$2
parasitics=${3:-auto}
script_dir=$(dirname "$0")
spef_dir=${CLOCK_FIGURES_SPEF_DIR:-${SSU_BUILD:-build/${SSU_LEVEL:-ssu}}/handoff}
jobs=${CLOCK_FIGURES_JOBS:-4}

if [ ! -f "$def" ]; then
    echo "clock figures: no layout at $def"
    echo "0 passed, 1 failed"
    exit 1
fi
mkdir -p "$out"
rm -f "$out"/*.arrivals "$out"/*.spef "$out"/figures.txt
source "$script_dir/timer_sessions.sh"

# PARASITICS
# Extraction needs routed wires, and the SPEF files must be newer than the layout.
if [ "$parasitics" = auto ]; then
    if current_spef; then
        parasitics=spef
    else
        parasitics=extract
    fi
fi
if [ "$parasitics" = extract ] && ! routed "$def"; then
    echo "clock figures: $def has no routed wires to extract"
    echo "0 passed, 1 failed"
    exit 1
fi
echo "clock figures: $def, parasitics: $parasitics"

# SESSIONS
run_sessions "$script_dir/clock_figures.tcl" "clock figures" hr slow hr fast lr slow lr fast shift slow shift fast

# FIGURES
tclsh "$script_dir/clock_figures.tcl" summary "$out"
