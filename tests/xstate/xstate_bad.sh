#!/bin/bash
# Usage: tests/xstate/xstate_bad.sh [NETLIST [WORK_DIR]]
# Passes only if the four-state check fails on a copy of the netlist whose pkt_ready register has no reset.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/${SSU_LEVEL:-ssu}/synth/ssu.synth.v}
work=${2:-$root/build/${SSU_LEVEL:-ssu}/checks/xstate_bad}
mkdir -p "$work"

if ! python3 "$root/tests/xstate/cut_reset.py" "$netlist" "$work/cut.v"; then
  echo "xstate on a cut reset: FAIL, no bad netlist"
  echo "0 passed, 1 failed"
  exit 1
fi

status=0
"$root/tests/xstate/xstate.sh" "$work/cut.v" "$work/run" >"$work/check.log" 2>&1 || status=$?
cat "$work/check.log"
if [ "$status" -ne 0 ] && grep -q '^CHECK known FAIL' "$work/check.log"; then
  echo "xstate on a cut reset: failed as expected"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "xstate on a cut reset: FAIL, the unknown pkt_ready was not caught (check exit $status)"
echo "0 passed, 1 failed"
exit 1
