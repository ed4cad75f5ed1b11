#!/bin/bash
# Usage: tests/scan/scan_ports.sh [RTL_DIR [WORK_DIR [DESIGN]]]
# Simulates the RTL in four states and checks that scan_out reads 8'h00 through the
# resets, functional operation, scan shift and scan capture, as the RTL ties it
# until the chains are stitched. DESIGN is the design description (default
# design.json) whose files and defines are used, with the files taken from RTL_DIR.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
work=${2:-$root/build/${SSU_LEVEL:-ssu}/checks/scan_ports}
design=${3:-design.json}
phases=4

fail() {
  echo "scan ports: FAIL, $1"
  echo "0 passed, 1 failed"
  exit 1
}

[ -s "$rtl/ssu.sv" ] || fail "missing RTL $rtl/ssu.sv"
rtl=$(cd "$rtl" && pwd)
[ -s "$root/$design" ] || fail "missing design description $root/$design"
mkdir -p "$work"
rm -f "$work/files.f" "$work/simulation.log"

# FILE LIST
source "$root/tests/gates/bench_files.sh"
write_bench_files "$rtl" "$root" "$design" "$work/files.f" "$root/tests/scan/tb_scan_ports.sv"

# SIMULATION
status=0
"$root/tools/sim_rtl.sh" "$work/files.f" tb_scan_ports "$work/simulation.log" || status=$?
grep -E '^(CHECK|ERROR)' "$work/simulation.log"
closing=$(grep -E '^scan ports: [0-9]+ passed, [0-9]+ failed$' "$work/simulation.log" || true)
if [ "$status" -ne 0 ] || [ -z "$closing" ]; then
  fail "run incomplete (simulator exit $status, log $work/simulation.log)"
fi
passed=$(echo "$closing" | sed -E 's/^scan ports: ([0-9]+) passed, ([0-9]+) failed$/\1/')
failed=$(echo "$closing" | sed -E 's/^scan ports: ([0-9]+) passed, ([0-9]+) failed$/\2/')
if [ "$passed" -ne "$phases" ] && [ "$failed" -eq 0 ]; then
  failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
