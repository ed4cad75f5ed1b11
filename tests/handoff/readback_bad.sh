#!/bin/bash
# Usage: readback_bad.sh HANDOFF_DIR OUT_DIR
set -u
handoff=$(realpath "$1")
out=$2
script_dir=$(dirname "$0")
passed=0
failed=0

if [ ! -f "$handoff/manifest.csv" ]; then
    echo "readback bad: no hand-off folder at $handoff"
    echo "0 passed, 1 failed"
    exit 1
fi
rm -rf "${out:?}"
mkdir -p "$out"

# Each case links every view of the folder but the spoilt one, which is a changed
# copy or an added file, and the read-back must fail at the step that reads that view.
scratch() {
    local case_dir=$out/$1/handoff
    mkdir -p "$case_dir"
    for file in "$handoff"/*; do
        ln -s "$file" "$case_dir/$(basename "$file")"
    done
    rm -f "$case_dir/$2"
    echo "$case_dir"
}

expect_failure() {
    local name=$1 step=$2 pattern=$3 case_dir=$4
    "$script_dir/readback.sh" "$case_dir" "$out/$name/readback" > "$out/$name/readback.txt" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "^FAIL $step" "$out/$name/readback.txt" \
        && grep -q -- "$pattern" "$out/$name/readback/$step.log"; then
        passed=$((passed + 1))
        echo "PASS $name: the read-back fails at $step"
    else
        failed=$((failed + 1))
        echo "FAIL $name: the read-back did not fail at $step as expected (exit $status)"
    fi
    grep -E "^(PASS|FAIL) [a-z_]+(,|$)" "$out/$name/readback.txt" | sed 's/^/    /'
    grep -h "^FAIL" "$out/$name/readback/$step.log" 2>/dev/null | head -4 | sed 's/^/    /'
}

# LEF WITH ONE PIN MOVED
# The first signal pin's shapes move 2 um along their edge.
case_dir=$(scratch lef_pin_moved ssu.lef)
moved=$(python3 - "$handoff/ssu.lef" "$case_dir/ssu.lef" <<'EOF'
import sys
lines = open(sys.argv[1]).read().split("\n")
height = next(float(line.split()[3]) for line in lines if line.split()[:1] == ["SIZE"])
pin = moved = None
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:2] == ["USE", "SIGNAL"] and moved is None:
        moved = pin
    elif words[:1] == ["RECT"] and moved is not None and pin == moved:
        x1, y1, x2, y2 = (float(value) for value in words[1:5])
        if y1 == 0 or y2 == height:
            x1, x2 = x1 + 2, x2 + 2
        else:
            y1, y2 = y1 + 2, y2 + 2
        lines[number] = f"        RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;"
    elif words[:1] == ["END"] and pin == moved and words[1:2] == [moved]:
        break
open(sys.argv[2], "w").write("\n".join(lines))
print(moved)
EOF
)
echo "lef_pin_moved: pin $moved moved by 2 um"
expect_failure lef_pin_moved gds "pin $moved: no" "$case_dir"

# LIBERTY WITH ONE PIN RENAMED
case_dir=$(scratch liberty_pin_renamed ssu_hr_slow.lib)
sed 's/pin("frm_ready")/pin("frm_ready_x")/' "$handoff/ssu_hr_slow.lib" > "$case_dir/ssu_hr_slow.lib"
expect_failure liberty_pin_renamed blackbox_hr_slow "frm_ready" "$case_dir"

# HR VIEW UNDER THE LR NAME
# The library inside is renamed too, so that only the related clocks give it away.
case_dir=$(scratch hr_view_as_lr ssu_lr_slow.lib)
sed 's/^library (ssu_hr_slow)/library (ssu_lr_slow)/' "$handoff/ssu_hr_slow.lib" > "$case_dir/ssu_lr_slow.lib"
expect_failure hr_view_as_lr blackbox_lr_slow "related to {clk_hr} in ssu_lr_slow, not to clk_lr" "$case_dir"

# TIMING VIEW WITHOUT A MODE IN ITS NAME
case_dir=$(scratch view_without_mode ssu_slow.lib)
cp "$handoff/ssu_hr_slow.lib" "$case_dir/ssu_slow.lib"
expect_failure view_without_mode manifest "ssu_slow.lib is no view of the hand-off" "$case_dir"

# SCAN CHAIN FILE WITH TWO FLOPS SWAPPED
# The second and third flops of chain 2 change places.
case_dir=$(scratch scan_flops_swapped ssu_scan_chains.txt)
awk '/^chain / { chain = $2; index_in_chain = 0; print; next }
     chain == 2 && ++index_in_chain == 2 { held = $0; next }
     { print }
     chain == 2 && index_in_chain == 3 { print held }' \
    "$handoff/ssu_scan_chains.txt" > "$case_dir/ssu_scan_chains.txt"
expect_failure scan_flops_swapped scan_chains "comes from" "$case_dir"

# CONSTRAINTS THAT CALL THE SIGN-OFF HELPER
case_dir=$(scratch sdc_with_helper ssu_hr.sdc)
{
    echo "source /opt/signoff/sdc.tcl"
    cat "$handoff/ssu_hr.sdc"
} > "$case_dir/ssu_hr.sdc"
expect_failure sdc_with_helper sdc_hr "uses source" "$case_dir"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
