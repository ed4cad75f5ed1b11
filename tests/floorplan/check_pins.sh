#!/bin/bash
# Usage: tests/floorplan/check_pins.sh DEF WORK_DIR [PIN_FILE]
# Every signal pin of the layout stands on the edge, layer and point of the level's
# pin file (its pin_file setting unless PIN_FILE is given), and the layout has no pin
# that the file lacks. Every pin also keeps the edge and the order along it of ssu's
# frozen pin order, flow/pin_order.csv. Where the level sets pin_band and pin_min_gap,
# the west and east pins stay in that band and pins of one layer and edge that far apart.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
def=$1
work=$2
frozen=$root/flow/pin_order.csv

fail() {
  echo "pins: FAIL, $1"
  exit 1
}

if [ $# -ge 3 ]; then
  order=$3
else
  order=$(tclsh "$root/tests/level_settings.tcl" pin_file) || fail "no pin_file setting for level ${SSU_LEVEL:-ssu}"
  order=$root/$order
fi
[ -s "$def" ] || fail "no layout at $def"
[ -s "$order" ] || fail "no pin order at $order"
[ -s "$frozen" ] || fail "no frozen pin order at $frozen"
mkdir -p "$work"
rm -f "$work/layout_pins.csv" "$work/order_pins.csv"
python3 "$root/flow/pin_order.py" "$def" "$work/layout_pins.csv" >/dev/null || fail "pin list not written from $def"

# POSITIONS
# The layout's list runs by position and a pin file may keep ssu's order where it
# spreads pins that ssu has at one point, so both lists are compared sorted.
grep -v '^#' "$order" | LC_ALL=C sort >"$work/order_pins.csv"
LC_ALL=C sort "$work/layout_pins.csv" >"$work/layout_sorted.csv"
pins=$(($(wc -l <"$work/order_pins.csv") - 1))
[ "$pins" -gt 0 ] || fail "the pin order lists no pin"
if ! diff "$work/order_pins.csv" "$work/layout_sorted.csv" >"$work/pins.diff"; then
  echo "pins: $(grep -c '^[<>]' "$work/pins.diff") lines differ, first:"
  head -4 "$work/pins.diff"
  fail "the layout's pins are not the pin order of ${order#"$root"/}"
fi
echo "pins: $pins signal pins on the edge, layer and point of ${order#"$root"/}"

# SIDES AND ORDER
python3 "$root/tests/floorplan/pin_sides.py" "$frozen" "$work/layout_pins.csv" \
  || fail "the layout's pins leave the sides or order of ${frozen#"$root"/}"

# BAND AND GAP
python3 "$root/tests/floorplan/pin_band.py" "$def" "$work/layout_pins.csv" \
  || fail "the layout's pins leave the pin band or the pin gap of level ${SSU_LEVEL:-ssu}"
echo "pins: PASS"
