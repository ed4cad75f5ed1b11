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
    grep -E "^(manifest|die|pins|paths|clocks|chains):|^worst slack" "$out/$name.log" | sed 's/^/    /'
}

# MANIFEST
# The folder must hold exactly these views: a timing view without its mode in the
# name is stale and fails here.
views="ssu.gds ssu.lef ssu.v ssu_physical.v ssu_pins.csv ssu_scan_chains.txt ssu_timing.txt"
for mode in hr lr shift; do
    views="$views ssu_$mode.sdc"
    for corner in slow typ fast; do
        views="$views ssu_${mode}_$corner.lib"
    done
done
for corner in slow typ fast; do
    views="$views ssu_$corner.spef"
done
step manifest python3 "$script_dir/check_manifest.py" "$handoff" $views

# GDS AND PIN ORDER AGAINST THE LEF
step gds "$python_exe" "$script_dir/check_gds.py" "$handoff/ssu.lef" "$handoff/ssu.gds" \
    "$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map" "$handoff/ssu_pins.csv"

# SCAN CHAINS AGAINST THE NETLIST
step scan_chains python3 "$script_dir/check_scan_chains.py" "$handoff/ssu.v" "$handoff/ssu_scan_chains.txt" \
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"

# LEF AND LIBERTY AS A BLACK BOX, WITH THE MODE'S OWN CONSTRAINTS
for mode in hr lr shift; do
    for corner in slow typ fast; do
        step "blackbox_${mode}_$corner" env READBACK_HANDOFF="$handoff" READBACK_OUT="$out" \
            READBACK_MODE=$mode READBACK_CORNER=$corner $LAYOUT_RUN "$script_dir/blackbox.tcl"
    done
done

# CONSTRAINTS IN A PLAIN SESSION
for mode in hr lr shift; do
    step "sdc_$mode" env READBACK_HANDOFF="$handoff" READBACK_MODE=$mode \
        $LAYOUT_RUN "$script_dir/read_sdc.tcl"
done

echo "readback of $handoff: $passed passed, $failed failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
