#!/bin/bash
# Usage: tests/scan/scan_ports_bad.sh [RTL_DIR [WORK_DIR [DESIGN]]]
# Passes only if the scan-port check fails on a copy of the RTL whose scan_out tie
# is removed, leaving the outputs undriven.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
work=${2:-$root/build/${SSU_LEVEL:-ssu}/checks/scan_ports_bad}
design=${3:-design.json}
rm -rf "$work"
mkdir -p "$work/rtl"

bad() {
  echo "scan ports without the tie: FAIL, $1"
  echo "0 passed, 1 failed"
  exit 1
}

# BAD RTL
cp "$rtl"/*.sv "$work/rtl/" || bad "no RTL in $rtl"
ties=$(grep -cE '^\s*assign scan_out = ' "$work/rtl/ssu.sv")
[ "$ties" -eq 1 ] || bad "$ties scan_out assignments in ssu.sv, one expected"
sed -i -E '/^\s*assign scan_out = /d' "$work/rtl/ssu.sv"
! grep -q 'assign scan_out' "$work/rtl/ssu.sv" || bad "the tie is still in the copy"

# CHECK
status=0
"$root/tests/scan/scan_ports.sh" "$work/rtl" "$work/run" "$design" >"$work/check.log" 2>&1 || status=$?
cat "$work/check.log"
caught=$(grep -cE "^CHECK (reset|functional|shift|capture) FAIL " "$work/check.log")
if [ "$status" -ne 0 ] && [ "$caught" -eq 4 ] && grep -qE "^ERROR .*: scan_out [xz]{8}$" "$work/check.log"; then
  echo "scan ports without the tie: failed as expected, $caught phases caught it"
  echo "1 passed, 0 failed"
  exit 0
fi
bad "not caught (check exit $status, $caught of 4 phases)"
