#!/bin/bash
# Usage: tests/floorplan/check_pins_bad.sh DEF WORK_DIR
# The pin check on two spoilt copies of the layout, where it must fail: one with a pin
# moved along its edge, and one with two neighbours swapped, checked against a pin
# file written from that copy, so that only the order against ssu's can catch it.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
def=$1
work=$2
mkdir -p "$work"
[ -s "$def" ] || { echo "pins bad: FAIL, no layout at $def"; exit 1; }
failed=0

# MOVED PIN
awk 'BEGIN { moved = 0 }
     /^    - pkt_valid / { pin = 1 }
     pin && !moved && /\+ (PLACED|FIXED) \( / { sub(/\( [0-9]+ /, "( 4800 "); moved = 1; pin = 0 }
     { print }' "$def" >"$work/moved.def"
if cmp -s "$def" "$work/moved.def"; then
  echo "pins bad: FAIL, the copy with pkt_valid moved equals the layout"
  failed=1
elif "$root/tests/floorplan/check_pins.sh" "$work/moved.def" "$work/check_moved" >"$work/check_moved.log" 2>&1; then
  echo "pins bad: FAIL, a moved pkt_valid pin passed"
  failed=1
elif ! grep -q "are not the pin order" "$work/check_moved.log"; then
  echo "pins bad: FAIL, the moved pkt_valid pin stopped the check for another reason"
  tail -3 "$work/check_moved.log"
  failed=1
else
  echo "pins bad: a moved pkt_valid pin fails the check"
fi

# SWAPPED NEIGHBOURS
awk 'BEGIN { pin = -1 } /^    - scan_out\[0\] / { pin = 0 } /^    - scan_out\[1\] / { pin = 1 }
     /^    - / && !/^    - scan_out\[[01]\] / { pin = -1 }
     pin >= 0 && /\+ (PLACED|FIXED) \( / { point[pin] = $0; line[pin] = NR }
     { text[NR] = $0 }
     END {
       if (!(0 in line) || !(1 in line)) exit 1
       text[line[0]] = point[1]; text[line[1]] = point[0]
       for (n = 1; n <= NR; n++) print text[n]
     }' "$def" >"$work/swapped.def"
if [ $? -ne 0 ] || cmp -s "$def" "$work/swapped.def"; then
  echo "pins bad: FAIL, no copy with scan_out[0] and scan_out[1] swapped"
  failed=1
else
  python3 "$root/flow/pin_order.py" "$work/swapped.def" "$work/swapped_pins.csv" >/dev/null
  if "$root/tests/floorplan/check_pins.sh" "$work/swapped.def" "$work/check_swapped" "$work/swapped_pins.csv" \
      >"$work/check_swapped.log" 2>&1; then
    echo "pins bad: FAIL, scan_out[0] and scan_out[1] swapped passed"
    failed=1
  elif ! grep -q "scan_out\[.\] before scan_out\[.\] on the north edge" "$work/check_swapped.log"; then
    echo "pins bad: FAIL, the swapped scan_out pins stopped the check for another reason"
    tail -3 "$work/check_swapped.log"
    failed=1
  else
    echo "pins bad: scan_out[0] and scan_out[1] swapped fail the check"
  fi
fi

if [ $failed -ne 0 ]; then
  echo "pins bad: FAIL"
  exit 1
fi
echo "pins bad: PASS, both spoilt copies fail the check"
