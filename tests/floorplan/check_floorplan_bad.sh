#!/bin/bash
# Usage: check_floorplan_bad.sh PLACED_DEF FLOORPLAN_DEF GLOBAL_PLACE_DEF SCAN_CHAINS OUT_DIR [CHECK_OPTION...]
# Options after OUT_DIR go to both runs of the check, such as --scan-spare NAME.
set -u
placed=$1
floorplan_def=$2
regions_def=$3
chains=$4
out=$5
shift 5
options=("$@")
script_dir=$(dirname "$0")
mkdir -p "$out"

# BAD LAYOUT
# The lower macro of bank 0 turns to R0, which puts its data pins on the far side from
# its read-data registers, and stub_bc0 moves to the south edge.
awk -v macro='    - g_bank\\[0\\].u_bank.u_sram_low.u_macro ' '
    index($0, macro) == 1 && / FS ;$/ { sub(/ FS ;$/, " N ;"); turned++ }
    /^    - stub_bc0 / { in_pin = 1 }
    in_pin && /\+ (PLACED|FIXED) \(/ { sub(/\(.*$/, "( 500160 360 ) N ;"); moved++; in_pin = 0 }
    { print }
    END { if (turned != 1 || moved != 1) { print "bad layout: edit not made" > "/dev/stderr"; exit 1 } }
' "$placed" > "$out/placed_bad.def" || exit 1

# RUNS
check() {
    python3 "$script_dir/check_floorplan.py" --def "$1" --floorplan-def "$floorplan_def" \
        --regions-def "$regions_def" --chains "$chains" "${options[@]}" > "$2" 2>&1
}
check "$placed" "$out/good.rpt"
good_status=$?
check "$out/placed_bad.def" "$out/bad.rpt"
bad_status=$?
failed() {
    grep '^FAILED ' "$1" | awk '{ print $3 }' | sort
}

# VERDICT
# The good layout's own failures may repeat; beyond them only the two edits, the west
# edge that lost stub_bc0 and the read-data registers of the turned macro may fail.
grep -A2 -E '^ *[0-9]+ FAIL ' "$out/bad.rpt"
grep -H '^floorplan:' "$out/good.rpt" "$out/bad.rpt"
new=$(comm -13 <(failed "$out/good.rpt") <(failed "$out/bad.rpt") | tr '\n' ' ')
expected='macro-orientation pins-south pins-west read-data '
echo "good layout exit $good_status, bad layout exit $bad_status, new failures: $new"
if [ "$bad_status" -eq 1 ] && [ "$new" = "$expected" ]; then
    echo "check_floorplan_bad: PASS, the check fails on the turned macro, its read-data registers and the south pin"
    exit 0
fi
echo "check_floorplan_bad: FAIL, expected exit 1 with new failures: $expected"
exit 1
