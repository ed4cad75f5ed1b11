#!/bin/bash
# Usage: readback.sh HANDOFF_DIR OUT_DIR
# LAYOUT_RUN names the timing tool's command and PYTHON_EXE a Python with klayout.
set -u
handoff=$1
out=$2
script_dir=$(dirname "$0")
python_exe=${PYTHON_EXE:-python3}
passed=0
failed=0

if [ -z "${LAYOUT_RUN:-}" ] || [ -z "${FLOW_HOME:-}" ] || [ -z "${PDK_ROOT:-}" ]; then
    echo "readback: LAYOUT_RUN, FLOW_HOME and PDK_ROOT must be set"
    echo "0 passed, 1 failed"
    exit 1
fi
if [ ! -f "$handoff/manifest.csv" ]; then
    echo "readback: no hand-off folder at $handoff"
    echo "0 passed, 1 failed"
    exit 1
fi
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.v

# Each step runs in a clean session of its own, and a step that times out fails.
step() {
    local name=$1
    shift
    if timeout 1200 "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name, see $out/$name.log"
        grep -E "^FAIL|Error" "$out/$name.log" | head -10
    fi
    grep -E "^(manifest|die|pins|paths|clocks):|^worst slack" "$out/$name.log" | sed 's/^/    /'
}

# MANIFEST
step manifest python3 "$script_dir/check_manifest.py" "$handoff"

# GDS AND PIN ORDER AGAINST THE LEF
step gds "$python_exe" "$script_dir/check_gds.py" "$handoff/ssu.lef" "$handoff/ssu.gds" \
    "$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map" "$handoff/ssu_pins.csv"

# LEF AND LIBERTY AS A BLACK BOX
for corner in slow typ fast; do
    step "blackbox_$corner" env READBACK_HANDOFF="$handoff" READBACK_OUT="$out" READBACK_CORNER=$corner \
        $LAYOUT_RUN "$script_dir/blackbox.tcl"
done

# CONSTRAINTS IN A PLAIN SESSION
for mode in hr lr shift; do
    step "sdc_$mode" env READBACK_HANDOFF="$handoff" READBACK_MODE=$mode \
        $LAYOUT_RUN "$script_dir/read_sdc.tcl"
done

echo "readback of $handoff: $passed passed, $failed failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
