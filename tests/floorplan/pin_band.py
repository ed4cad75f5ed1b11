#!/usr/bin/env python3
import csv
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from level_settings import level_name, level_settings  # noqa: E402
from check_floorplan import DBU, read_lef, um  # noqa: E402


def read_pins(path):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(line for line in stream if not line.startswith("#")))
    if not rows or set(rows[0]) != {"pin", "edge", "layer", "x_um", "y_um"}:
        raise ValueError(f"{path} is no pin list")
    return [(row["pin"], row["edge"], row["layer"], round(float(row["x_um"]) * DBU), round(float(row["y_um"]) * DBU))
            for row in rows]


def column_top(path, settings):
    masters = {}
    read_lef(settings["macro_lef"], masters, {})
    master = masters[settings["macro_master"]]
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units or int(units.group(1)) != DBU:
        raise ValueError(f"{path}: expected {DBU} database units per micron")
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        raise ValueError(f"{path}: no rectangular DIEAREA")
    tops = [int(match.group(1)) + master.height for match in re.finditer(
        rf"^\s*- \S+ {re.escape(master.name)} \+ (?:FIXED|PLACED) \( -?\d+ (-?\d+) \) (?:N|S|FN|FS) ;", text, re.M)]
    if not tops:
        raise ValueError(f"{path}: no placed {master.name}")
    return max(tops), int(die.group(4))


def check_band(pins, settings, level, path):
    sides = [pin for pin in pins if pin[1] in ("west", "east")]
    if not sides:
        raise ValueError("no west or east pin")
    top, die_top = column_top(path, settings)
    ys = [pin[4] for pin in sides]
    measured = (f"{len(sides)} west and east pins at y {um(min(ys)):.2f} to {um(max(ys)):.2f} um, "
                f"columns' top {um(top):.2f} um, die top {um(die_top):.2f} um")
    if "pin_band" not in settings:
        print(f"pin band: pin_band not set for level {level}, not checked; {measured}")
        return True
    # The band runs from its first figure over the columns' top to its second under the die's top.
    above, below = (float(value) for value in settings["pin_band"].split())
    low, high = top + round(above * DBU), die_top - round(below * DBU)
    outside = [f"{name} ({edge}, y {um(y):.2f} um, {'below' if y < low else 'above'} the band)"
               for name, edge, _, _, y in sides if not low <= y <= high]
    print(f"pin band: {measured}; band {um(low):.2f} to {um(high):.2f} um ({above:g} um over the columns, "
          f"{below:g} um under the top)")
    for problem in outside[:10]:
        print(f"pin band: {problem}")
    if outside:
        print(f"pin band: FAIL, pins outside the band of level {level}: {len(outside)}")
    return not outside


def check_gap(pins, settings, level):
    along = defaultdict(list)
    for name, edge, layer, x, y in pins:
        along[(edge, layer)].append((x if edge in ("north", "south") else y, name))
    closest = {}
    pairs = []
    for key, points in sorted(along.items()):
        points.sort()
        steps = [(b[0] - a[0], a[1], b[1]) for a, b in zip(points, points[1:])]
        if steps:
            closest[key] = min(steps)[0]
            pairs += [(key, step) for step in steps]
    if not closest:
        raise ValueError("no two pins of one layer on one edge")
    measured = ("closest pins of one layer and edge " + ", ".join(
        f"{edge} {layer} {um(distance):.2f}" for (edge, layer), distance in closest.items()) + " um apart")
    if "pin_min_gap" not in settings:
        print(f"pin gap: pin_min_gap not set for level {level}, not checked; {measured}")
        return True
    gap = round(float(settings["pin_min_gap"]) * DBU)
    close = [f"{first} and {second} on {edge} {layer} {um(distance):.2f} um apart"
             for (edge, layer), (distance, first, second) in pairs if distance < gap]
    print(f"pin gap: {measured}; pin_min_gap {um(gap):g} um")
    for problem in close[:10]:
        print(f"pin gap: {problem}")
    if close:
        print(f"pin gap: FAIL, pairs closer than pin_min_gap of level {level}: {len(close)}")
    return not close


def main():
    if len(sys.argv) != 3:
        sys.exit("pin band: FAIL, usage: pin_band.py DEF LAYOUT_PINS (a list as flow/pin_order.py writes it)")
    level = level_name()
    try:
        settings = level_settings()
        pins = read_pins(sys.argv[2])
        band = check_band(pins, settings, level, sys.argv[1])
        gap = check_gap(pins, settings, level)
    except Exception as error:
        print(f"pin band: FAIL, cannot check: {error}")
        return 1
    return 0 if band and gap else 1


if __name__ == "__main__":
    sys.exit(main())
