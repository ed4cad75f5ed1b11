#!/bin/bash
# Usage: tests/gates/gates_bad.sh [RTL_DIR [WORK_DIR]]
# Passes only if the gate check fails on a copy of the RTL whose engine 1 gate is held
# open, and on one whose cone entry 5 gate is held closed.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
work=${2:-$root/build/${SSU_LEVEL:-ssu}/checks/gates_bad}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Runs the gate check on one bad copy. It must fail, write no shares, and show the
# given pattern in at least one run's line.
run_case() {
  local name=$1 pattern=$2 status=0 caught
  "$root/tests/gates/gates.sh" "$work/$name/rtl" "$work/$name/run" "$work/$name/run/gate_shares.txt" \
      >"$work/$name/check.log" 2>&1 || status=$?
  cat "$work/$name/check.log"
  caught=$(grep -cE "^gates: .*: FAIL, .*$pattern" "$work/$name/check.log")
  if [ "$status" -ne 0 ] && [ "$caught" -gt 0 ] && [ ! -e "$work/$name/run/gate_shares.txt" ]; then
    echo "gates on $name: failed as expected, $caught runs caught it"
    passed=$((passed + 1))
  else
    echo "gates on $name: FAIL, not caught (check exit $status, $caught runs)"
    failed=$((failed + 1))
  fi
}

# ENGINE GATE HELD OPEN
mkdir -p "$work/engine_open"
if python3 "$root/tests/gates/hold_gate_open.py" "$rtl" "$work/engine_open/rtl" 1; then
  run_case engine_open "simulator exit [0-9]+, [0-9]+ core cycles, [1-9][0-9]* open where closed was expected"
else
  echo "gates on engine_open: FAIL, no bad RTL"
  failed=$((failed + 1))
fi

# CONE ENTRY GATE HELD CLOSED
mkdir -p "$work/cone_closed"
if python3 "$root/tests/gates/hold_gate_closed.py" "$rtl" "$work/cone_closed/rtl" ssu_cone_table.sv g_entry 5; then
  run_case cone_closed ", [1-9][0-9]* loads missed, [1-9][0-9]* edges with a register unlike its shadow"
else
  echo "gates on cone_closed: FAIL, no bad RTL"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
