#!/usr/bin/env python3
import csv
import sys

import klayout.db as db

lef_file, gds_file, map_file, pin_order_file = sys.argv[1:5]
failures = []


def miss(text):
    failures.append(text)
    print(f"FAIL {text}")


# LEF ABSTRACT
macro = None
size = None
origin = (0.0, 0.0)
pins = {}
uses = {}
pin = layer = None
for number, line in enumerate(open(lef_file), 1):
    words = line.split()
    if not words:
        continue
    keyword = words[0]
    if keyword == "MACRO":
        if macro is not None:
            sys.exit(f"check gds: {lef_file} holds more than one macro")
        macro = words[1]
    elif keyword == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif keyword == "ORIGIN":
        origin = (float(words[1]), float(words[2]))
    elif keyword == "PIN":
        pin, layer = words[1], None
        pins[pin] = []
    elif keyword == "END" and len(words) > 1 and words[1] == pin:
        pin = None
    elif keyword == "USE" and pin is not None:
        uses[pin] = words[1]
    elif keyword == "LAYER" and pin is not None:
        layer = words[1]
    elif keyword == "RECT" and pin is not None:
        if layer is None or len(words) < 6:
            sys.exit(f"check gds: {lef_file}:{number}: unparsed rectangle of pin {pin}")
        pins[pin].append((layer, tuple(float(value) for value in words[1:5])))
    elif keyword == "POLYGON" and pin is not None:
        sys.exit(f"check gds: {lef_file}:{number}: pin {pin} has a polygon, which this check does not read")
if macro is None or size is None or not pins:
    sys.exit(f"check gds: {lef_file} has no macro, size or pins")
empty = [name for name, rects in pins.items() if not rects]
if empty:
    sys.exit(f"check gds: {len(empty)} pins of the LEF have no shape, such as {empty[0]}")

# GDS NUMBERS OF THE PIN AND LABEL LAYERS
pin_layers = {}
label_layers = {}
die_layer = None
for line in open(map_file):
    words = line.split()
    if len(words) != 4 or words[0].startswith("#"):
        continue
    name, kind, number, datatype = words[0], words[1], int(words[2]), int(words[3])
    if name == "NAME" and kind.endswith("/PIN"):
        label_layers[kind[:-len("/PIN")]] = (number, datatype)
    elif kind == "PIN,LEFPIN":
        pin_layers[name] = (number, datatype)
    elif name == "DIEAREA":
        die_layer = (number, datatype)
used_layers = {layer for rects in pins.values() for layer, _ in rects}
unmapped = sorted(layer for layer in used_layers if layer not in pin_layers or layer not in label_layers)
if unmapped or die_layer is None:
    sys.exit(f"check gds: {map_file} maps no pin or label layer for {unmapped or 'the die area'}")

# GDS LAYOUT
layout = db.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"check gds: {gds_file} has {len(tops)} top cells")
top = tops[0]
dbu = layout.dbu
if top.name != macro:
    miss(f"top cell {top.name} against macro {macro}")


def um_box(values):
    x1, y1, x2, y2 = (round(value / dbu) for value in values)
    return db.Box(x1, y1, x2, y2)


# DIE BOX
# The die area is drawn in the GDS as one box, and the abstract's outline is its SIZE
# counted from its ORIGIN.
die_region = db.Region(top.shapes(layout.layer(*die_layer)))
lef_die = um_box((-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1]))
if die_region.count() != 1 or die_region.bbox() != lef_die:
    miss(f"die area {die_region.bbox().to_dtype(dbu)} in the GDS against {lef_die.to_dtype(dbu)} in the LEF")
else:
    print(f"die: {lef_die.to_dtype(dbu)} in both")

# PIN SHAPES AND LABELS
# Only the top cell's own shapes are the block's pins; the cells inside have pins
# on the same layers.
gds_pins = {}
labels = {}
for layer in used_layers:
    gds_pins[layer] = db.Region(top.shapes(layout.layer(*pin_layers[layer]))).merged()
    for shape in top.shapes(layout.layer(*label_layers[layer])).each(db.Shapes.STexts):
        text = shape.text
        labels.setdefault(text.string, []).append((layer, db.Point(text.x, text.y)))

lef_regions = {layer: db.Region() for layer in used_layers}
matched_rects = 0
labelled = 0
for name, rects in pins.items():
    for layer, values in rects:
        box = um_box(values)
        lef_regions[layer].insert(box)
        if (db.Region(box) - gds_pins[layer]).is_empty():
            matched_rects += 1
        else:
            miss(f"pin {name}: no {layer} pin shape in the GDS covers {box.to_dtype(dbu)}")
    inside = [(layer, point) for layer, point in labels.get(name, [])
              if any(layer == rect_layer and um_box(values).contains(point) for rect_layer, values in rects)]
    if inside:
        labelled += 1
    else:
        miss(f"pin {name}: no label on its shapes in the GDS")

extra_labels = sorted(set(labels) - set(pins))
if extra_labels:
    miss(f"{len(extra_labels)} pin labels in the GDS name no LEF pin, such as {extra_labels[0]}")
for layer in sorted(used_layers):
    extra = gds_pins[layer] - lef_regions[layer]
    if not extra.is_empty():
        miss(f"{extra.count()} {layer} pin shapes of the GDS lie outside every LEF pin, such as {extra.bbox().to_dtype(dbu)}")

# PIN ORDER
# Every signal pin of the LEF is listed once, on its layer, with its centre on its shape.
listed = {}
for row in csv.DictReader(open(pin_order_file, newline="")):
    if row["pin"] in listed:
        miss(f"pin order lists {row['pin']} twice")
    listed[row["pin"]] = row
power_pins = {name for name in pins if uses.get(name) in ("POWER", "GROUND")}
for name in sorted(set(listed) ^ (set(pins) - power_pins)):
    miss(f"pin {name} is in {'the pin order' if name in listed else 'the LEF'} only")
for name, row in listed.items():
    centre = db.Point(round(float(row["x_um"]) / dbu), round(float(row["y_um"]) / dbu))
    shapes = [values for layer, values in pins.get(name, []) if layer == row["layer"]]
    if name in pins and not any(um_box(values).contains(centre) for values in shapes):
        miss(f"pin order puts {name} at {row['x_um']} {row['y_um']} on {row['layer']}, off its LEF shapes")

rect_count = sum(len(rects) for rects in pins.values())
print(f"pins: {len(pins)} in the LEF, {matched_rects} of {rect_count} rectangles covered by GDS pin shapes, "
      f"{labelled} labelled, {len(listed)} in the pin order, layers {' '.join(sorted(used_layers))}")
if failures:
    print(f"check gds: {len(failures)} mismatches")
    sys.exit(1)
print(f"check gds: {gds_file} and {pin_order_file} match {lef_file}")
