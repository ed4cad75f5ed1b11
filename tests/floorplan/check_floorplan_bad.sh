#!/bin/bash
# Usage: check_floorplan_bad.sh PLACED_DEF FLOORPLAN_DEF GLOBAL_PLACE_DEF SCAN_CHAINS OUT_DIR [CHECK_OPTION...]
# Options after OUT_DIR go to every run of the check, such as --scan-spare NAME.
set -u
placed=$1
floorplan_def=$2
regions_def=$3
chains=$4
out=$5
shift 5
options=("$@")
script_dir=$(dirname "$0")
root=$(cd "$script_dir/../.." && pwd)
level=${SSU_LEVEL:-ssu}
mkdir -p "$out"

check() {
    local report=$1 placed_def=$2 regions=$3
    shift 3
    python3 "$script_dir/check_floorplan.py" --def "$placed_def" --floorplan-def "$floorplan_def" \
        --regions-def "$regions" --chains "$chains" "${options[@]}" "$@" > "$report" 2>&1
}
failed() {
    grep '^FAILED ' "$1" | awk '{ print $3 }' | sort
}

# GOOD LAYOUT
check "$out/good.rpt" "$placed" "$regions_def"
good_status=$?
grep -H '^floorplan:' "$out/good.rpt"
wrong=0

# Each case must exit 1, and beyond the good layout's own failures only the
# expected items may fail.
expect() {
    local name=$1 expected=$2 report=$3 status=$4
    local new
    new=$(comm -13 <(failed "$out/good.rpt") <(failed "$report") | tr '\n' ' ')
    grep -A2 -E '^ *[0-9]+ FAIL ' "$report"
    echo "$name: exit $status, new failures: $new"
    if [ "$status" -ne 1 ] || [ "$new" != "$expected" ]; then
        echo "$name: FAIL, expected exit 1 with new failures: $expected"
        wrong=1
    fi
}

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
check "$out/bad.rpt" "$out/placed_bad.def" "$regions_def"
expect "turned macro" 'macro-orientation pins-south pins-west read-data ' "$out/bad.rpt" $?

# WRONG RATIO
# The level's settings with the aspect ratio a quarter above its own, and without it.
(cd "$root" && tclsh tests/level_settings.tcl --json) > "$out/settings.json" || exit 1
python3 - "$out/settings.json" "$out/settings_ratio.json" "$out/settings_no_ratio.json" <<'EOF' || exit 1
import json
import sys

settings = json.load(open(sys.argv[1]))
settings["aspect_ratio"] = str(1.25 * float(settings["aspect_ratio"]))
json.dump(settings, open(sys.argv[2], "w"))
del settings["aspect_ratio"]
json.dump(settings, open(sys.argv[3], "w"))
EOF
check "$out/ratio.rpt" "$placed" "$regions_def" --settings "$out/settings_ratio.json"
expect "aspect ratio 1.25 times the level's" 'aspect-ratio ' "$out/ratio.rpt" $?
check "$out/no_ratio.rpt" "$placed" "$regions_def" --settings "$out/settings_no_ratio.json"
expect "no aspect ratio" 'aspect-ratio ' "$out/no_ratio.rpt" $?
if ! grep -q "aspect_ratio not set" "$out/no_ratio.rpt"; then
    echo "no aspect ratio: FAIL, the report does not say that aspect_ratio is not set"
    wrong=1
fi

# SPOILT GLOBAL PLACEMENT
# Moves the first COUNT cells whose line matches PATTERN to rows of 64 from a point
# 1 um inside the lower left corner of region ANCHOR, or from the middle of the die's
# south half where ANCHOR is die.
move_cells() {
    PATTERN=$1 awk -v count="$2" -v anchor="$3" '
        /^DIEAREA/ && anchor == "die" { x0 = int($7 / 2); y0 = int($8 / 4) }
        $1 == "-" && $2 == anchor && $3 == "(" { x0 = $4 + 1000; y0 = $5 + 1000 }
        $0 ~ ENVIRON["PATTERN"] && moved < count && x0 != "" {
            sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " x0 + int(moved / 64) * 18000 " " y0 + (moved % 64) * 3780 " )")
            moved++
        }
        { print }
        END { if (moved != count) { print "spoilt copy: " moved + 0 " of " count " cells moved" > "/dev/stderr"; exit 1 } }
    ' "$regions_def" > "$4"
}

# FULL HIT-STAGE FENCE
# 96 scan flops of the cone table, about 6,100 um2, move into the west hit-stage fence.
move_cells '^    - u_cone_table\.[^ ]* sg13g2_sdfrbpq_1 \+ PLACED \(' 96 hit_stage1_q "$out/regions_full.def" || exit 1
check "$out/full.rpt" "$placed" "$out/regions_full.def"
expect "full hit-stage fence" 'fence-fill ' "$out/full.rpt" $?

# PACKER REGISTER OUT OF ITS FENCE
if packer_width=$(cd "$root" && tclsh tests/level_settings.tcl packer_fence_width 2>/dev/null); then
    move_cells '^    - u_packer\.output_valid_q[^ ]* [^ ]* \+ PLACED \(' 1 die "$out/regions_packer.def" || exit 1
    check "$out/packer.rpt" "$placed" "$out/regions_packer.def"
    expect "packer register out of its fence (packer_fence_width $packer_width)" 'packer-fence ' "$out/packer.rpt" $?
elif grep -q "packer_fence_width not set for level $level" "$out/good.rpt"; then
    echo "packer register out of its fence: packer_fence_width not set for level $level, not run"
else
    echo "packer register out of its fence: FAIL, no packer_fence_width and the good report does not say so"
    wrong=1
fi

# VERDICT
echo "good layout exit $good_status"
if [ $wrong -eq 0 ]; then
    echo "check_floorplan_bad: PASS, every spoilt copy fails the check on its own items"
    exit 0
fi
echo "check_floorplan_bad: FAIL"
exit 1
