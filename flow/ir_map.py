#!/usr/bin/env python3
"""Draws the static IR-drop map of each supply net from the sign-off's own IR results.

Usage: ir_map.py SIGNOFF_OUT OUT_DIR [LABEL]
"""
import csv
import json
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

import analysis

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests"))
from level_settings import LevelError, level_name, level_settings  # noqa: E402

NETS = ("VDD", "VSS")
BIN_UM = 10.0
IMAGE_WIDTH = 1200
MAX_PNG_BYTES = 150_000

# Colour steps, low to high drop
COLOURS = (0x30123b, 0x4145ab, 0x4675ed, 0x39a2fc, 0x1bcfd4,
           0x24eca6, 0x61fc6c, 0xa4fc3b, 0xd1e834, 0xf3c63a, 0xfe9b2d, 0xe4460a)
EMPTY_COLOUR = 0xe8e8e8
INK = 0x000000
MACRO_COLOUR = 0x707070
SOURCE_COLOUR = 0xffffff


def fail(message):
    analysis.fail("ir map", message)


def need(path):
    return analysis.need("ir map", path)


def supply_volts(log_path):
    text = open(need(log_path)).read()
    found = re.search(r"Supply voltage\s*:\s*(\S+) V", text)
    if not found:
        fail(f"no supply voltage in {log_path}")
    return float(found.group(1))


def signed_off_drop(report, net):
    """The worst drop in percent of the supply that the sign-off report gives for this net."""
    check = report.get("checks", {}).get("ir")
    if not check:
        fail("the sign-off report has no ir check")
    for item in check.get("items", []):
        if item.get("name") == f"drop/{net}":
            found = re.match(r"([\d.]+) % ", item.get("text", ""))
            if not found:
                fail(f"ir item drop/{net} not understood: {item.get('text')}")
            return float(found.group(1)), item.get("status")
    fail(f"the sign-off report has no item drop/{net}")


def read_voltages(path, nominal):
    points = []
    with open(need(path)) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [name.strip() for name in header[:6]] != \
                ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: line not understood: {row}")
            points.append((x, y, abs(nominal - volts) * 1000.0, row[0].replace("\\", "")))
    if not points:
        fail(f"{path} holds no pin")
    return points


def read_sources(tcl_path):
    """Feed boxes in um, as the sign-off's IR script placed them."""
    text = open(need(tcl_path)).read()
    line = re.search(r"^set ::so::sources (.*)$", text, re.MULTILINE)
    if not line:
        fail(f"no source list in {tcl_path}")
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line.group(1))
    if not boxes:
        fail(f"source list in {tcl_path} not understood")
    return [tuple(int(value) / 1000.0 for value in box[1:]) for box in boxes]


def read_layout(def_path, macro_sizes):
    """Die box and macro boxes in um from the sign-off's copy of the layout."""
    die = None
    units = None
    macros = []
    in_components = False
    with open(need(def_path)) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found and found.group(2) in macro_sizes:
                    width, height = macro_sizes[found.group(2)]
                    if found.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(found.group(3)) / units, int(found.group(4)) / units
                    macros.append((x, y, x + width, y + height))
    if units is None or die is None:
        fail(f"no units or die area in {def_path}")
    return [value / units for value in die], macros


def macro_sizes():
    try:
        lef = level_settings()["macro_lef"]
    except (LevelError, KeyError) as error:
        fail(f"no macro LEF for level {level_name()}: {error}")
    text = open(need(lef)).read()
    sizes = {}
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.MULTILINE | re.DOTALL):
        sizes[name] = (float(width), float(height))
    if not sizes:
        fail(f"no macro size in {lef}")
    return sizes


def grid_of(points, die):
    columns = int(numpy.ceil((die[2] - die[0]) / BIN_UM))
    rows = int(numpy.ceil((die[3] - die[1]) / BIN_UM))
    worst = numpy.full((rows, columns), numpy.nan)
    for x, y, drop, _ in points:
        column = min(columns - 1, max(0, int((x - die[0]) / BIN_UM)))
        row = min(rows - 1, max(0, int((y - die[1]) / BIN_UM)))
        if numpy.isnan(worst[row, column]) or drop > worst[row, column]:
            worst[row, column] = drop
    return worst


def draw(path, worst, scale_mv, die, macros, sources, title_lines, worst_point):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_map")
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    def box(key, x0, y0, x1, y1):
        top.shapes(layer(key)).insert(db.DBox(x0, y0, x1, y1))

    generator = db.TextGenerator.default_generator()

    def text(string, x, y, size):
        region = generator.text(string.upper(), layout.dbu, size)
        top.shapes(layer(("fill", INK))).insert(region.moved(db.Vector(int(x / layout.dbu), int(y / layout.dbu))))

    # MAP
    steps = len(COLOURS)
    rows, columns = worst.shape
    for row in range(rows):
        y0 = die[1] + row * BIN_UM
        y1 = min(die[3], y0 + BIN_UM)
        column = 0
        while column < columns:
            value = worst[row, column]
            step = -1 if numpy.isnan(value) else min(steps - 1, int(value / scale_mv * steps))
            end = column + 1
            while end < columns:
                other = worst[row, end]
                other_step = -1 if numpy.isnan(other) else min(steps - 1, int(other / scale_mv * steps))
                if other_step != step:
                    break
                end += 1
            colour = EMPTY_COLOUR if step < 0 else COLOURS[step]
            box(("fill", colour), die[0] + column * BIN_UM, y0, min(die[2], die[0] + end * BIN_UM), y1)
            column = end

    # OUTLINES AND FEED POINTS
    for x0, y0, x1, y1 in macros:
        box(("frame", MACRO_COLOUR), x0, y0, x1, y1)
    box(("frame", INK), *die)
    for x0, y0, x1, y1 in sources:
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        box(("fill", SOURCE_COLOUR), centre_x - 6, centre_y - 6, centre_x + 6, centre_y + 6)
        box(("frame", INK), centre_x - 6, centre_y - 6, centre_x + 6, centre_y + 6)
    x, y = worst_point
    box(("frame", INK), x - 15, y - 15, x + 15, y + 15)

    # LEGEND
    width = die[2] - die[0]
    legend_x = die[2] + 0.03 * width
    step_height = (die[3] - die[1]) / steps * 0.8
    for step, colour in enumerate(COLOURS):
        y0 = die[1] + step * step_height
        box(("fill", colour), legend_x, y0, legend_x + 50, y0 + step_height)
        text(f"{scale_mv * step / steps:.2f}", legend_x + 70, y0 - 12, 28)
    text(f"{scale_mv:.2f}", legend_x + 70, die[1] + steps * step_height - 12, 28)
    text("drop mV", legend_x, die[1] + steps * step_height + 50, 32)

    # TITLE
    line_y = die[3] + 40
    for line in reversed(title_lines):
        text(line, die[0], line_y, 36)
        line_y += 60

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.show_layout(layout, False)
    view.max_hier()
    node = view.begin_layers()
    by_index = {index: key for key, index in layers.items()}
    while not node.at_end():
        properties = node.current()
        kind, colour = by_index[properties.layer_index()]
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 0 if kind == "fill" else 1
        properties.width = 1 if kind == "fill" else 2
        node.next()
    frame = db.DBox(die[0] - 20, die[1] - 40, legend_x + 300, line_y + 10)
    view.zoom_box(frame)
    height = int(IMAGE_WIDTH * frame.height() / frame.width())
    view.save_image(path, IMAGE_WIDTH, height)
    if os.path.getsize(path) > MAX_PNG_BYTES:
        fail(f"{path} is {os.path.getsize(path)} bytes, over {MAX_PNG_BYTES}")


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: ir_map.py SIGNOFF_OUT OUT_DIR [LABEL]")
    signoff_out, out_dir = sys.argv[1], sys.argv[2]
    label = sys.argv[3] if len(sys.argv) == 4 else ""
    report = json.load(open(need(os.path.join(signoff_out, "report.json"))))
    layout_hash = next((value for key, value in report.get("inputs", {}).items() if key.endswith(".def")), None)
    if not layout_hash:
        fail("the sign-off report names no DEF")

    # Both rails are given in percent of the VDD supply, as the sign-off gives them.
    nominal = supply_volts(os.path.join(signoff_out, "ir", "VDD.log"))
    die, macros = read_layout(os.path.join(signoff_out, "layout", "final.def"), macro_sizes())

    # READ AND CHECK EACH RAIL
    rails = {}
    for net in NETS:
        rail_nominal = supply_volts(os.path.join(signoff_out, "ir", f"{net}.log"))
        points = read_voltages(os.path.join(signoff_out, "ir", f"{net}.voltage.csv"), rail_nominal)
        signed_percent, status = signed_off_drop(report, net)
        worst = max(points, key=lambda point: (point[2], not point[3].startswith("FILLER")))
        percent = 100.0 * worst[2] / (1000.0 * nominal)
        # The report gives five significant digits.
        if abs(percent - signed_percent) > 1e-4 * signed_percent:
            fail(f"{net}: worst drop in the voltage file is {percent:.5f} %, the report gives {signed_percent} %")
        drops = numpy.array([point[2] for point in points])
        rails[net] = {
            "points": points, "worst": worst, "status": status,
            "sources": read_sources(os.path.join(signoff_out, "ir", f"{net}.tcl")),
            "mean": float(drops.mean()), "p99": float(numpy.percentile(drops, 99)),
        }

    # PICTURES
    os.makedirs(out_dir, exist_ok=True)
    scale_mv = max(numpy.ceil(rail["worst"][2] * 2) / 2 for rail in rails.values())
    summary = [f"Static IR drop per rail from {signoff_out}" + (f", {label}" if label else ""),
               f"layout DEF sha256 {layout_hash}, supply {nominal:.2f} V, bins of {BIN_UM:.0f} um",
               f"{'net':4} {'worst mV':>9} {'worst %':>8} {'p99 mV':>7} {'mean mV':>8} {'feeds':>5}  "
               f"sign-off  worst at"]
    for net, rail in rails.items():
        worst = rail["worst"]
        percent = 100.0 * worst[2] / (1000.0 * nominal)
        title = [f"{level_name()} {net} static IR drop" + (f", {label}" if label else ""),
                 f"worst {worst[2]:.2f} mV ({percent:.3f} %) at {worst[0]:.0f}, {worst[1]:.0f} um, "
                 f"{len(rail['sources'])} feed points",
                 f"layout {layout_hash[:12]}"]
        draw(os.path.join(out_dir, f"ir_{net}.png"), grid_of(rail["points"], die), scale_mv,
             die, macros, rail["sources"], title, worst[:2])
        summary.append(f"{net:4} {worst[2]:9.3f} {percent:8.3f} {rail['p99']:7.3f} {rail['mean']:8.3f} "
                       f"{len(rail['sources']):5d}  {rail['status']:8}  {worst[3]} ({worst[0]:.1f}, {worst[1]:.1f})")
    open(os.path.join(out_dir, "ir_maps.txt"), "w").write("\n".join(summary) + "\n")
    print("\n".join(summary))
    print(f"ir map: {', '.join(os.path.join(out_dir, f'ir_{net}.png') for net in NETS)}")


if __name__ == "__main__":
    main()
