#!/bin/bash
# Usage: tests/floorplan/check_pins_bad.sh DEF WORK_DIR
# The pin check on a copy of the layout with one pin moved along its edge, where it must fail.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
def=$1
work=$2
mkdir -p "$work"
[ -s "$def" ] || { echo "pins bad: FAIL, no layout at $def"; exit 1; }
awk 'BEGIN { moved = 0 }
     /^    - pkt_valid / { pin = 1 }
     pin && !moved && /\+ (PLACED|FIXED) \( / { sub(/\( [0-9]+ /, "( 4800 "); moved = 1; pin = 0 }
     { print }' "$def" >"$work/moved.def"
cmp -s "$def" "$work/moved.def" && { echo "pins bad: FAIL, the spoilt copy equals the layout"; exit 1; }
if "$root/tests/floorplan/check_pins.sh" "$work/moved.def" "$work/check" >"$work/check.log" 2>&1; then
  echo "pins bad: FAIL, a moved pkt_valid pin passed"
  exit 1
fi
grep -q "not the frozen pin order" "$work/check.log" || { echo "pins bad: FAIL, stopped for another reason"; tail -3 "$work/check.log"; exit 1; }
echo "pins bad: PASS, a moved pkt_valid pin fails the check"
