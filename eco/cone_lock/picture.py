#!/usr/bin/env python3
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Nets that the change leaves without a load are not drawn.
COLOURS = {
    'u_pkt_rx.lock_q': 0xd62728,
    'u_pkt_rx.lock_next': 0xff7f0e,
    'u_pkt_rx.cone_write': 0x1f77b4,
    'u_pkt_rx.cone_write_n': 0x17becf,
    '_12866_': 0x2ca02c,
    '_13111_': 0x9467bd,
    'u_pkt_rx.packet_q[3]': 0xbcbd22,
    'u_cone_table.entry_q[493]': 0x8c564b,
    'net4190': 0xe377c2,
    'scan_en_tree_206': 0x7f7f7f,
}
GREY = 0xc8c8c8
SPARE = 0x404040
MARGIN_UM = 8


def fail(message):
    sys.exit(f'cone lock picture: {message}')


if len(sys.argv) != 4:
    fail('usage: picture.py DEF CHANGES_REPORT PNG')
def_path, report_path, png_path = sys.argv[1:4]
platform = os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', 'ihp-sg13g2')
lef_path = os.path.join(platform, 'lef', 'sg13g2_stdcell.lef')
for path in (def_path, report_path, lef_path):
    if not os.path.isfile(path):
        fail(f'missing {path}')

# CHANGED NETS AND SPARES
rerouted = set()
spares = set()
for line in open(report_path):
    match = re.match(r'net rerouted (\S+) on ', line)
    if match:
        rerouted.add(match.group(1).replace('\\', ''))
    match = re.match(r'pin (spare_\S+)/\S+ joins ', line)
    if match:
        spares.add(match.group(1))
drawn = rerouted & set(COLOURS)
missing = set(COLOURS) - rerouted
if missing:
    fail(f'nets not in the change report: {" ".join(sorted(missing))}')
if not spares:
    fail('no spare cell joins a net in the change report')

# CELL SIZES
sizes = {}
master = None
for line in open(lef_path):
    words = line.split()
    if words[:1] == ['MACRO']:
        master = words[1]
    elif words[:1] == ['SIZE'] and master:
        sizes[master] = (float(words[1]), float(words[3]))


# LAYOUT
def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(';') or line.lstrip().startswith('END '):
            yield ' '.join(text)
            text = []


section = None
dbu = None
components = {}
wires = {}
for statement in statements(open(def_path)):
    words = statement.split()
    if not words:
        continue
    if words[0] in ('COMPONENTS', 'NETS', 'PINS', 'SPECIALNETS'):
        section = words[0]
        continue
    if words[0] == 'END':
        section = None
        continue
    if words[0] == 'UNITS':
        dbu = int(words[3])
    if words[0] != '-' or section not in ('COMPONENTS', 'NETS'):
        continue
    name = words[1].replace('\\', '')
    if section == 'COMPONENTS':
        place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)', statement)
        if place:
            components[name] = (words[2], int(place.group(1)), int(place.group(2)), place.group(3))
    elif name in drawn:
        segments = []
        for path in re.split(r'\+ ROUTED|\bNEW\b', statement)[1:]:
            points = re.findall(r'\( (\S+) (\S+)(?: \S+)? \)', path)
            previous = None
            for x, y in points:
                x = previous[0] if x == '*' else int(x)
                y = previous[1] if y == '*' else int(y)
                if previous and (x, y) != previous:
                    segments.append((previous, (x, y)))
                previous = (x, y)
        wires[name] = segments
if dbu is None or not components:
    fail(f'{def_path} lacks units or components')
unrouted = drawn - {name for name, segments in wires.items() if segments}
if unrouted:
    fail(f'no wires found for {" ".join(sorted(unrouted))}')

# FRAME
points = [point for segments in wires.values() for segment in segments for point in segment]
margin = MARGIN_UM * dbu
frame = db.Box(min(x for x, _ in points) - margin, min(y for _, y in points) - margin,
               max(x for x, _ in points) + margin, max(y for _, y in points) + margin)

layout = db.Layout()
layout.dbu = 1 / dbu
top = layout.create_cell('ssu')
cell_layer = layout.layer(100, 0)
spare_layer = layout.layer(101, 0)
net_layers = {name: layout.layer(index, 0) for index, name in enumerate(sorted(drawn))}

for name, (master, x, y, orientation) in components.items():
    if master not in sizes or 'fill' in master or 'decap' in master:
        continue
    width, height = (round(size * dbu) for size in sizes[master])
    box = db.Box(x, y, x + width, y + height)
    if not box.overlaps(frame):
        continue
    top.shapes(spare_layer if name in spares else cell_layer).insert(box)

wire_width = round(0.6 * dbu)
for name, segments in wires.items():
    for start, end in segments:
        path = db.Path([db.Point(*start), db.Point(*end)], wire_width, wire_width // 2, wire_width // 2)
        top.shapes(net_layers[name]).insert(path)

# PICTURE
view = lay.LayoutView()
for key, value in (('background-color', '#ffffff'), ('grid-visible', 'false')):
    view.set_config(key, value)
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
styles = [(cell_layer, GREY, 1), (spare_layer, SPARE, 0)]
styles += [(net_layers[name], COLOURS[name], 0) for name in sorted(drawn)]
for layer, colour, dither in styles:
    node = lay.LayerPropertiesNode()
    node.source_layer_index, node.fill_color, node.frame_color = layer, colour, colour
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

width = 640
area = db.DBox(frame.left / dbu, frame.bottom / dbu, frame.right / dbu, frame.top / dbu)
view.zoom_box(area)
view.save_image_with_options(png_path, width, round(width * area.height() / area.width()), 0, 2, 0)
print(f'wrote {png_path}, {area.width():.1f} x {area.height():.1f} um')
for name in sorted(drawn):
    print(f'{COLOURS[name]:06x} {name}')
