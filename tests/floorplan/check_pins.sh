#!/bin/bash
# Usage: tests/floorplan/check_pins.sh DEF WORK_DIR
# Every signal pin of the layout stands on the edge, layer and point of the frozen
# pin order, and the layout has no pin that the order lacks.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
def=$1
work=$2
order=$root/flow/pin_order.csv

fail() {
  echo "pins: FAIL, $1"
  exit 1
}

[ -s "$def" ] || fail "no layout at $def"
[ -s "$order" ] || fail "no pin order at $order"
mkdir -p "$work"
rm -f "$work/layout_pins.csv" "$work/order_pins.csv"
python3 "$root/flow/pin_order.py" "$def" "$work/layout_pins.csv" >/dev/null || fail "pin list not written from $def"
grep -v '^#' "$order" >"$work/order_pins.csv"
pins=$(($(wc -l <"$work/order_pins.csv") - 1))
[ "$pins" -gt 0 ] || fail "the pin order lists no pin"
if ! diff "$work/order_pins.csv" "$work/layout_pins.csv" >"$work/pins.diff"; then
  echo "pins: $(grep -c '^[<>]' "$work/pins.diff") lines differ, first:"
  head -4 "$work/pins.diff"
  fail "the layout's pins are not the frozen pin order"
fi
echo "pins: PASS, $pins signal pins on the frozen edge, layer and point"
