# TIMER SESSIONS
# Sourced by clock_figures.sh and clock_phases.sh. The functions read the caller's
# def, out, parasitics (spef, extract or placement), spef_dir and jobs.

# Both corners' SPEF files in spef_dir, made from the layout: newer than it, or listed
# with their checksums in the hand-off manifest beside them, whose pin order was read
# from a DEF of the layout's checksum. A layout written again unchanged keeps its SPEF.
current_spef() {
    [ -f "$spef_dir/ssu_slow.spef" ] && [ -f "$spef_dir/ssu_fast.spef" ] || return 1
    if [ "$spef_dir/ssu_slow.spef" -nt "$def" ] && [ "$spef_dir/ssu_fast.spef" -nt "$def" ]; then
        return 0
    fi
    [ -f "$spef_dir/manifest.csv" ] || return 1
    python3 -B - "$spef_dir" "$def" "$(cd "$(dirname "${BASH_SOURCE[0]}")/../../flow" && pwd)" <<'CHECK'
import csv
import os
import sys

folder, layout, flow = sys.argv[1:4]
sys.path.insert(0, flow)
from manifest import sha256  # noqa: E402

rows = {row["file"]: row for row in csv.DictReader(open(os.path.join(folder, "manifest.csv"), newline=""))}
source = rows.get("ssu_pins.csv", {}).get("source", "").split()
same = len(source) == 2 and sha256(layout).startswith(source[1]) and all(
    name in rows and sha256(os.path.join(folder, name)) == rows[name]["sha256"]
    for name in ("ssu_slow.spef", "ssu_fast.spef"))
sys.exit(0 if same else 1)
CHECK
}

routed() {
    awk '/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } nets && /ROUTED/ { found = 1; exit } END { exit !found }' "$1"
}

session() {
    local script=$1 label=$2 mode=$3 corner=$4 source=$parasitics
    if [ "$source" = spef ]; then
        source=$spef_dir/ssu_$corner.spef
    fi
    TIMER_DEF=$def TIMER_MODE=$mode TIMER_CORNER=$corner TIMER_PARASITICS=$source TIMER_OUT=$out \
        timeout 1800 openroad -no_init -exit "$script" > "$out/${mode}_$corner.log" 2>&1
    local status=$?
    [ $status -eq 0 ] || echo "$label: session $mode $corner exit $status, see $out/${mode}_$corner.log"
}

# run_sessions SCRIPT LABEL MODE CORNER [MODE CORNER]...
# One session of the timer per mode and corner, each on one thread, with its log in
# out/MODE_CORNER.log. LABEL starts the messages.
run_sessions() {
    local script=$1 label=$2
    shift 2
    export -f session
    export def out parasitics spef_dir
    printf '%s %s\n' "$@" | xargs -P "$jobs" -L 1 bash -c 'session "$0" "$1" "$2" "$3"' "$script" "$label"
}
