#!/bin/bash
# Usage: tests/scan/scan_flush_bad.sh NETLIST [CHAIN_FILE [WORK_DIR]]
# Passes only if the flush fails on a copy of the netlist with one chain broken.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -lt 1 ]; then
  echo "scan flush: FAIL, no netlist given"
  exit 1
fi
netlist=$1
chain_file=${2:-$root/build/${SSU_LEVEL:-ssu}/scan_chains.txt}
work=${3:-$root/build/${SSU_LEVEL:-ssu}/checks/scan_flush_bad}
mkdir -p "$work"

python3 "$root/tests/scan/break_chain.py" "$netlist" "$chain_file" "$work/broken.v" 4 100

status=0
"$root/tests/scan/scan_flush.sh" "$work/broken.v" "$chain_file" "$work/run" >"$work/flush.log" 2>&1 || status=$?
cat "$work/flush.log"
if [ "$status" -ne 0 ] && grep -q '^scan flush chain 4: .*FAIL$' "$work/flush.log" \
   && grep -q '^scan flush: 7 passed, 1 failed$' "$work/flush.log"; then
  echo "scan flush on a broken chain: failed as expected"
  exit 0
fi
echo "scan flush on a broken chain: FAIL, the broken chain was not caught"
exit 1
