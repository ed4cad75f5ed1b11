#!/bin/bash
# Usage: tests/clock/rate_switch_bad.sh [NETLIST [WORK_DIR]]
# Passes only if the rate switch check fails on a copy of the netlist with a broken clock mux.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/ssu/synth/ssu.synth.v}
work=${2:-$root/build/checks/rate_switch_bad}
mkdir -p "$work"

if ! python3 "$root/tests/clock/break_mux.py" "$netlist" "$work/broken.v"; then
  echo "rate switch on a broken mux: FAIL, no broken netlist"
  echo "0 passed, 1 failed"
  exit 1
fi

status=0
"$root/tests/clock/rate_switch.sh" "$work/broken.v" "$work/run" >"$work/check.log" 2>&1 || status=$?
grep -E '^run [0-9]+: (ERROR|CHECK .*FAIL)' "$work/check.log" | head -12
grep -E '^run [0-9]+: CHECK .*FAIL' "$work/check.log"
grep -E '^(FIGURE|[0-9]+ passed)' "$work/check.log"
if [ "$status" -ne 0 ] && grep -q '^FIGURE shortest_phase_ns' "$work/check.log"; then
  echo "rate switch on a broken mux: failed as expected"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "rate switch on a broken mux: FAIL, the broken mux was not caught (check exit $status)"
echo "0 passed, 1 failed"
exit 1
