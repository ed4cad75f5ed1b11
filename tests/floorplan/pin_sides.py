#!/usr/bin/env python3
"""Sides and order of a layout's pins against ssu's frozen pin order.

Usage: pin_sides.py FROZEN_ORDER LAYOUT_PINS

Both files are in the format of flow/pin_order.py. Every pin must stand on the
edge that the frozen order gives it, and along each edge no two pins may change
places. Pins that share a position in the frozen order may come in either order.
"""
import csv
import sys
from collections import defaultdict


def read_pins(path):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(line for line in stream if not line.startswith("#")))
    if not rows or set(rows[0]) != {"pin", "edge", "layer", "x_um", "y_um"}:
        sys.exit(f"pin sides: FAIL, {path} is no pin list")
    pins = {}
    for row in rows:
        if row["pin"] in pins:
            sys.exit(f"pin sides: FAIL, {path} lists {row['pin']} twice")
        along = row["x_um"] if row["edge"] in ("north", "south") else row["y_um"]
        pins[row["pin"]] = (row["edge"], float(along))
    return pins


def main():
    if len(sys.argv) != 3:
        sys.exit("pin sides: FAIL, usage: pin_sides.py FROZEN_ORDER LAYOUT_PINS")
    frozen, layout = read_pins(sys.argv[1]), read_pins(sys.argv[2])
    problems = []
    for name in sorted(set(frozen) ^ set(layout)):
        problems.append(f"{name} only in {'the frozen order' if name in frozen else 'the layout'}")
    moved = [name for name in sorted(set(frozen) & set(layout)) if frozen[name][0] != layout[name][0]]
    problems += [f"{name} on the {layout[name][0]} edge, frozen on the {frozen[name][0]}" for name in moved]

    # ORDER ALONG EACH EDGE
    # Groups of pins at one frozen position, in frozen order: no pin of a later group
    # may stand before a pin of an earlier one.
    swaps = []
    edges = defaultdict(lambda: defaultdict(list))
    for name, (edge, along) in frozen.items():
        if name in layout and name not in moved:
            edges[edge][along].append(name)
    for edge, groups in sorted(edges.items()):
        furthest = None
        for along in sorted(groups):
            positions = [(layout[name][1], name) for name in groups[along]]
            first = min(positions)
            if furthest is not None and first[0] < furthest[0]:
                swaps.append(f"{first[1]} before {furthest[1]} on the {edge} edge")
            latest = max(positions)
            if furthest is None or latest[0] > furthest[0]:
                furthest = latest
    problems += swaps
    counts = ", ".join(f"{edge} {sum(len(group) for group in groups.values())}" for edge, groups in sorted(edges.items()))
    for problem in problems[:10]:
        print(f"pin sides: {problem}")
    if problems:
        print(f"pin sides: FAIL, {len(problems)} departures from ssu's sides and order ({counts})")
        return 1
    print(f"pin sides: PASS, {len(layout)} signal pins on ssu's sides and in its order ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
