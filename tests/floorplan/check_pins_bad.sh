#!/bin/bash
# Usage: tests/floorplan/check_pins_bad.sh DEF WORK_DIR
# The pin check on spoilt copies of the layout, where it must fail: one with a pin
# moved along its edge, one with two neighbours swapped, and one with a pin below the
# pin band and two pins of one layer 0.42 um apart. The last two are checked against a
# pin file written from the copy, so that only the order against ssu's, or the band
# and gap, can catch them. A level without pin_band and pin_min_gap must pass the last
# copy and say that they are not set.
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

# BAND AND GAP
# Every west pin at the lowest point drops 10 um, and of the first two neighbours of one
# layer on the east edge more than 0.42 um apart the upper moves to 0.42 um above the lower.
level=${SSU_LEVEL:-ssu}
units=$(awk '/^UNITS DISTANCE MICRONS/ { print $4 }' "$def")
python3 "$root/flow/pin_order.py" "$def" "$work/pins.csv" >/dev/null
awk -F, -v units="$units" '
  $2 == "west" && (low == "" || $5 + 0 < low) { low = $5 + 0 }
  { edge[NR] = $2; layer[NR] = $3; name[NR] = $1; y[NR] = $5 }
  END {
    for (n = 2; n <= NR; n++)
      if (edge[n] == "west" && y[n] + 0 == low) print "move", name[n], -10 * units
    for (n = 2; n < NR; n++)
      if (edge[n] == "east" && edge[n + 1] == "east" && layer[n] == layer[n + 1] && y[n + 1] - y[n] > 0.42) {
        print "place", name[n + 1], int(y[n] * units + 0.42 * units + 0.5)
        break
      }
  }' "$work/pins.csv" >"$work/band_edits.txt"
awk 'FNR == NR { kind[$2] = $1; value[$2] = $3; next }
     /^    - / { pin = $2 }
     pin in kind && /\+ (PLACED|FIXED) \( / {
       match($0, /\( -?[0-9]+ -?[0-9]+ \)/)
       split(substr($0, RSTART + 2, RLENGTH - 4), point, " ")
       to = kind[pin] == "move" ? point[2] + value[pin] : value[pin]
       $0 = substr($0, 1, RSTART - 1) "( " point[1] " " to " )" substr($0, RSTART + RLENGTH)
       edited++
       delete kind[pin]
     }
     { print }
     END { exit edited >= 2 ? 0 : 1 }' "$work/band_edits.txt" "$def" >"$work/band.def"
if [ $? -ne 0 ] || ! grep -q '^place ' "$work/band_edits.txt"; then
  echo "pins bad: FAIL, no copy with a pin below the band and two pins 0.42 um apart"
  failed=1
else
  python3 "$root/flow/pin_order.py" "$work/band.def" "$work/band_pins.csv" >/dev/null
  "$root/tests/floorplan/check_pins.sh" "$work/band.def" "$work/check_band" "$work/band_pins.csv" \
    >"$work/check_band.log" 2>&1
  status=$?
  edits=$(awk '{ printf "%s%s", separator, $2; separator = ", " }' "$work/band_edits.txt")
  if tclsh "$root/tests/level_settings.tcl" pin_band pin_min_gap >/dev/null 2>&1; then
    if [ $status -eq 0 ]; then
      echo "pins bad: FAIL, a pin below the band and two pins 0.42 um apart passed ($edits)"
      failed=1
    elif ! grep -q "below the band" "$work/check_band.log" || ! grep -q " 0.42 um apart$" "$work/check_band.log"; then
      echo "pins bad: FAIL, the pins below the band and 0.42 um apart stopped the check for another reason"
      tail -3 "$work/check_band.log"
      failed=1
    else
      grep -E "below the band|0.42 um apart$" "$work/check_band.log"
      echo "pins bad: a pin below the band and two pins 0.42 um apart fail the check ($edits)"
    fi
  elif [ $status -ne 0 ] || [ "$(grep -c "not set for level $level" "$work/check_band.log")" -ne 2 ]; then
    echo "pins bad: FAIL, level $level sets no pin band or gap, yet the check failed or did not say so"
    tail -3 "$work/check_band.log"
    failed=1
  else
    echo "pins bad: pin_band and pin_min_gap not set for level $level, the copy passes as it must ($edits)"
  fi
fi

if [ $failed -ne 0 ]; then
  echo "pins bad: FAIL"
  exit 1
fi
echo "pins bad: PASS, every spoilt copy fails the check where it must"
