#!/bin/bash
# Usage: tests/gates/gates_bad.sh [RTL_DIR [WORK_DIR]]
# Passes only if the gate check fails on a copy of the RTL whose engine 1 gate is held open.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
work=${2:-$root/build/checks/gates_bad}
rm -rf "$work/rtl" "$work/run" "$work/check.log"
mkdir -p "$work"

if ! python3 "$root/tests/gates/hold_gate_open.py" "$rtl" "$work/rtl" 1; then
  echo "gates on a held gate: FAIL, no bad RTL"
  echo "0 passed, 1 failed"
  exit 1
fi

status=0
"$root/tests/gates/gates.sh" "$work/rtl" "$work/run" "$work/run/gate_shares.txt" >"$work/check.log" 2>&1 || status=$?
cat "$work/check.log"
caught=$(grep -cE '^gates: .*: FAIL, simulator exit [0-9]+, [0-9]+ core cycles, [1-9][0-9]* open where closed was expected' "$work/check.log")
if [ "$status" -ne 0 ] && [ "$caught" -gt 0 ] && [ ! -e "$work/run/gate_shares.txt" ]; then
  echo "gates on a held gate: failed as expected, $caught runs caught it"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "gates on a held gate: FAIL, the open gate was not caught (check exit $status)"
echo "0 passed, 1 failed"
exit 1
