#!/usr/bin/env python3
"""Spreads the frozen pin order of ssu over the outline of a derivative level.

pin_spread.py PIN_ORDER DIE_WIDTH DIE_HEIGHT COLUMN_TOP OUT [--band ABOVE BELOW --gap UM]

Every pin keeps its edge, layer and order. North pins scale with the die's
width. West and east pins keep their place beside the north band: their
distance below the die's top edge scales with the height of the band above the
macro columns.

With --band, the west and east pins of each edge are spread instead from ABOVE um
over the macro columns' top to BELOW um under the die's top edge, in proportion
to their place between the lowest and highest pin of that edge in ssu. With
--gap, two pins of one layer and edge stand at least UM apart, and no pin stands
before a pin that comes earlier in ssu's order along its edge; a pin that must
move goes to the next free track further along. A pin pushed past the band's end
stops the generator.
"""
import argparse
import math
from collections import defaultdict

SSU_DIE = (1962.72, 1232.28)
SSU_COLUMN_TOP = 719.09                 # top of ssu's macro columns, um
TRACK = {"Metal2": ("x", 0.48), "Metal4": ("x", 0.48), "Metal3": ("y", 0.42), "Metal5": ("y", 0.42)}


def scaled(rows, width, height, column_top, band, reserve=0.0):
    """Each pin's point on the new outline, before it is put on a track."""
    band_scale = (height - column_top) / (SSU_DIE[1] - SSU_COLUMN_TOP)
    span = {}
    if band:
        for edge in ("west", "east"):
            values = [float(y) for _, e, _, _, y in rows if e == edge]
            if values:
                span[edge] = (min(values), max(values))
    points = []
    for name, edge, layer, x, y in rows:
        x, y = float(x), float(y)
        if edge == "north":
            x, y = x * width / SSU_DIE[0], height - (SSU_DIE[1] - y)
        elif edge in ("west", "east"):
            if band:
                low, high = span[edge]
                bottom, top = column_top + band[0], height - band[1] - reserve
                y = bottom + (y - low) / (high - low) * (top - bottom) if high > low else bottom
            else:
                y = height - (SSU_DIE[1] - y) * band_scale
            x = x if edge == "west" else width - (SSU_DIE[0] - x)
        else:
            raise SystemExit(f"pin spread: {name} stands on the {edge} edge")
        points.append((name, edge, layer, x, y, float(x if edge == "north" else y)))
    return points, band_scale


def on_tracks(points):
    """Release 3.0's rule: two pins of one layer never share a track."""
    taken = set()
    spread = []
    for name, edge, layer, x, y, _ in points:
        axis, pitch = TRACK[layer]
        track = round((x if axis == "x" else y) / pitch)
        while (layer, edge, track) in taken:
            track += 1
        taken.add((layer, edge, track))
        if axis == "x":
            x = track * pitch
        else:
            y = track * pitch
        spread.append((name, edge, layer, x, y))
    return spread


class Overrun(Exception):
    pass


def on_tracks_apart(points, original, gap, limits):
    """Tracks at least GAP apart on a layer, in ssu's order along each edge."""
    placed = {}
    by_edge = defaultdict(list)
    for index, point in enumerate(points):
        by_edge[point[1]].append((original[point[0]], index, point))
    for edge, members in by_edge.items():
        last_on_layer = {}
        furthest = -math.inf            # the furthest pin of an earlier place in ssu's order
        group_place, group_furthest = None, -math.inf
        for place, _, (name, _, layer, x, y, _) in sorted(members):
            if place != group_place:
                furthest = max(furthest, group_furthest)
                group_place = place
            axis, pitch = TRACK[layer]
            value = x if axis == "x" else y
            value = max(value, furthest, last_on_layer.get(layer, -math.inf) + gap)
            track = math.ceil(value / pitch - 1e-9)
            value = track * pitch
            if value > limits[edge] + 1e-9:
                raise Overrun(name, edge, value, limits[edge])
            last_on_layer[layer] = value
            group_furthest = max(group_furthest, value)
            placed[name] = (x, value) if axis == "y" else (value, y)
    spread = []
    for name, edge, layer, x, y, _ in points:
        x, y = placed[name]
        spread.append((name, edge, layer, x, y))
    return spread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("width", type=float)
    parser.add_argument("height", type=float)
    parser.add_argument("column_top", type=float)
    parser.add_argument("out")
    parser.add_argument("--band", type=float, nargs=2, metavar=("ABOVE", "BELOW"))
    parser.add_argument("--gap", type=float)
    args = parser.parse_args()
    lines = open(args.source).read().splitlines()
    rows = [line.split(",") for line in lines if line and not line.startswith("#") and not line.startswith("pin,")]
    points, band_scale = scaled(rows, args.width, args.height, args.column_top, args.band)
    if args.gap:
        original = {name: float(x if edge == "north" else y) for name, edge, _, x, y in rows}
        top = args.height - (args.band[1] if args.band else 0.0)
        limits = {"west": top, "east": top, "north": args.width}
        # Where pins pushed apart run past the band's end, the band's top is drawn in
        # by a track at a time and the pins are spread again.
        reserve = 0.0
        while True:
            try:
                spread = on_tracks_apart(points, original, args.gap, limits)
                break
            except Overrun as overrun:
                name, edge, value, limit = overrun.args
                reserve += 0.42
                if not args.band or reserve > 20.0:
                    raise SystemExit(f"pin spread: {name} pushed to {value:.3f} um on the {edge} edge, "
                                     f"past the end at {limit:.3f} um")
                points, band_scale = scaled(rows, args.width, args.height, args.column_top, args.band, reserve)
    else:
        spread = on_tracks(points)
    with open(args.out, "w") as handle:
        rule = ""
        if args.band:
            rule += f", west and east pins from {args.band[0]:g} um over the columns to {args.band[1]:g} um under the top"
        if args.gap:
            rule += f", pins of a layer at least {args.gap:g} um apart"
        handle.write(f"# Generated by flow/levels/pin_spread.py from {args.source} for a die of {args.width:.2f} x "
                     f"{args.height:.2f} um with the macro columns' top at {args.column_top:.2f} um{rule}. Do not edit.\n")
        handle.write("pin,edge,layer,x_um,y_um\n")
        for name, edge, layer, x, y in spread:
            handle.write(f"{name},{edge},{layer},{x:.3f},{y:.3f}\n")
    print(f"pin spread: {len(spread)} pins" + ("" if args.band else f", band scale {band_scale:.3f}"))


if __name__ == "__main__":
    main()
