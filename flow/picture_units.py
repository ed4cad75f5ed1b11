#!/usr/bin/env python3
import collections
import hashlib
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests'))
from level_settings import LevelError, level_lefs, level_name  # noqa: E402

# UNITS
# Legend order follows the data flow. The clock mux, scan muxes and reset
# synchronizers are kept as a group of their own and drawn grey.
UNITS = [
    ('hit pipe', ('u_hit_pipe.',), 0x1f77b4),
    ('intake', ('u_intake.',), 0x17becf),
    ('bank channel registers', ('g_bank[',), 0x2ca02c),
    ('packet receiver', ('u_pkt_rx.',), 0xbcbd22),
    ('cone table', ('u_cone_table.',), 0x8c564b),
    ('dispatch', ('u_dispatch.',), 0xff7f0e),
    ('scheduler', ('u_sched.',), 0xd62728),
    ('crossbar', (), 0xe377c2),
    ('engine 0', ('g_engine[0].',), 0x9467bd),
    ('engine 1', ('g_engine[1].',), 0x393b79),
    ('engine 2', ('g_engine[2].',), 0x7b4173),
    ('engine 3', ('g_engine[3].',), 0xe7ba52),
    ('packer', ('u_packer.',), 0x008080),
    ('clock mux and resets', ('u_clk_mux.', 'u_scan_mux_', 'u_reset_sync_'), None),
]
GREY = 0xa0a0a0
GATE_CELL = re.compile(r'u_clk_gate\.u_cell$')
GATE_MARK = 5.0                     # um around each clock gate
MACRO_OUTLINE = 0x404040
CROSSBAR = [unit for unit, _, _ in UNITS].index('crossbar')
CLOCKS = len(UNITS) - 1

# The crossbar has no registers of its own and the engines load its outputs
# unchanged, so the engine input registers end the crossbar's paths.
CROSSBAR_ENDS = re.compile(r'g_engine\[\d+\]\.u_engine\.input_')

# Logic that neither its loads nor its drivers tie to one unit stays grey.
# Most of it is the bank-slot choice, which dispatch and the scheduler share.
# A share above 1% points to renamed registers or to nets that were not read.
UNASSIGNED_LIMIT = 0.01

SYNTHESIS_NAME = re.compile(r'_\d+_$')
BUFFER_MASTER = re.compile(r'sg13g2_(buf|inv|dlygate)')
SKIPPED_CLASSES = ('CORE SPACER', 'CORE ANTENNACELL', 'CORE WELLTAP')
UNFOLLOWED_PINS = {'CLK', 'RESET_B', 'SET_B', 'SCE', 'SCD', 'A_CLK', 'B_CLK'}


def unit_of(name):
    for index, (_, prefixes, _) in enumerate(UNITS):
        if prefixes and name.startswith(prefixes):
            return index
    return None


def fail(message):
    sys.exit(f'picture_units: {message}')


# INPUTS
if len(sys.argv) != 3:
    fail('usage: picture_units.py DEF PNG')
def_path, png_path = sys.argv[1:3]
for variable in ('FLOW_HOME', 'PDK_ROOT'):
    if variable not in os.environ:
        fail(f'{variable} is not set')
try:
    lef_paths = level_lefs()
except (LevelError, KeyError) as error:
    fail(f'no LEF files for level {level_name()}: {error}')
missing = [path for path in [def_path] + lef_paths if not os.path.isfile(path)]
if missing:
    fail(f'missing {" ".join(missing)}')

# CELL VIEWS
masters = {}
for path in lef_paths:
    master = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'MACRO':
            master = masters[words[1]] = {'size': None, 'class': '', 'inputs': set(), 'outputs': set()}
        elif master is None:
            continue
        elif words[0] == 'CLASS' and pin is None:
            master['class'] = ' '.join(words[1:]).rstrip(' ;')
        elif words[0] == 'SIZE':
            master['size'] = (float(words[1]), float(words[3]))
        elif words[0] == 'PIN':
            pin = words[1]
        elif words[0] == 'DIRECTION' and pin:
            master['outputs' if words[1] == 'OUTPUT' else 'inputs'].add(pin)
        elif words[0] == 'END' and pin in words:
            pin = None
if not masters:
    fail('no cells in the LEF files')


# LAYOUT
def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(';') or line.lstrip().startswith('END '):
            yield ' '.join(text)
            text = []


section = None
dbu = None
die = None
declared = {}
found = collections.Counter()
components = {}
nets = []
with open(def_path) as source:
    for statement in statements(source):
        words = statement.split()
        if not words:
            continue
        if words[0] in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS') and words[-1] == ';':
            section = words[0]
            declared[section] = int(words[1])
            continue
        if words[0] == 'END':
            section = None
            continue
        if section is None:
            if words[0] == 'UNITS':
                dbu = int(words[3])
            elif words[0] == 'DIEAREA':
                die = [int(word) for word in words if word.lstrip('-').isdigit()]
            continue
        if words[0] != '-':
            continue
        found[section] += 1
        name = words[1].replace('\\', '')
        if section == 'COMPONENTS':
            place = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)', statement)
            components[name] = (words[2], place and (int(place.group(1)), int(place.group(2)), place.group(3)))
        elif section == 'NETS':
            connections = statement.split(' + ')[0]
            nets.append([(instance.replace('\\', ''), pin)
                         for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', connections)])
if dbu is None or not die or len(die) != 4 or not components:
    fail(f'{def_path} lacks units, die area or components')
for section, count in declared.items():
    if found[section] != count:
        fail(f'{def_path} holds {found[section]} of {count} {section}, so it is cut short or not read right')
unknown = sorted({master for master, _ in components.values() if master not in masters})
if unknown:
    fail(f'cells not in the LEF files: {" ".join(unknown[:5])}')
unplaced = [name for name, (_, place) in components.items() if place is None]
if unplaced:
    fail(f'{len(unplaced)} cells are not placed, among them {unplaced[0]}')

# CELL KINDS
# Buffers, inverters and delay cells that the layout steps added keep names
# of their own and are drawn grey, as are the spare cells. Every other cell
# without a unit's name is logic.
kind = {}
for name, (master, _) in components.items():
    view = masters[master]
    if view['class'] in SKIPPED_CLASSES or 'decap' in master:
        kind[name] = 'skipped'
    elif view['class'].startswith('BLOCK'):
        kind[name] = 'macro'
    elif name.startswith('spare_'):
        kind[name] = 'spare cells'
    elif 'tie' in master:
        kind[name] = 'tie cells'
    elif unit_of(name) is not None:
        kind[name] = 'named'
    elif SYNTHESIS_NAME.match(name) or not BUFFER_MASTER.match(master):
        kind[name] = 'logic'
    elif name.startswith(('clkbuf', 'clkload')):
        kind[name] = 'clock tree'
    else:
        kind[name] = 'repair buffers'

sequential = {name for name, (master, _) in components.items()
              if kind[name] == 'macro' or masters[master]['inputs'] & {'CLK', 'GATE', 'GATE_N'}}

# CONNECTIVITY
# Clock, reset and scan pins are not followed, so the trees that reach every
# unit leave no mark on the logic.
loads = collections.defaultdict(list)
drivers = collections.defaultdict(list)
for net in nets:
    sources = []
    sinks = []
    for instance, pin in net:
        if instance == 'PIN' or instance not in components:
            continue
        view = masters[components[instance][0]]
        if pin in view['outputs']:
            sources.append(instance)
        elif pin in view['inputs'] and pin not in UNFOLLOWED_PINS:
            sinks.append(instance)
    for source in sources:
        loads[source].extend(sinks)
    for sink in sinks:
        drivers[sink].extend(sources)


def endpoint_unit(name):
    return CROSSBAR if CROSSBAR_ENDS.match(name) else unit_of(name)


def cone(start, neighbours, register_unit, memo):
    """Bit set of the units whose registers bound the logic cone from start."""
    stack = [(start, False)]
    while stack:
        cell, expanded = stack.pop()
        if not expanded:
            if cell in memo:
                continue
            memo[cell] = 0
            stack.append((cell, True))
            stack.extend((other, False) for other in neighbours[cell]
                         if other not in memo and other not in sequential)
            continue
        units = 0
        for other in neighbours[cell]:
            if other in sequential:
                unit = register_unit(other)
                units |= 0 if unit is None else 1 << unit
            else:
                units |= memo[other]
        memo[cell] = units
    return memo[start]


def single(units):
    return units.bit_length() - 1 if units and units & (units - 1) == 0 else None


# ASSIGNMENT
forward = {}
backward = {}
assigned = {}
for name in components:
    if kind[name] == 'named':
        assigned[name] = unit_of(name)
    elif kind[name] == 'logic':
        unit = single(cone(name, loads, endpoint_unit, forward))
        if unit is None:
            unit = single(cone(name, drivers, unit_of, backward))
        if unit is not None:
            assigned[name] = unit

# COUNTS
counts = collections.Counter(assigned.values())
others = collections.Counter(kind.values())
logic = [name for name in components if kind[name] == 'logic']
unassigned = [name for name in logic if name not in assigned]
plain_logic = [name for name in logic if not BUFFER_MASTER.match(components[name][0])]
plain_unassigned = [name for name in unassigned if not BUFFER_MASTER.match(components[name][0])]
share = len(plain_unassigned) / max(len(plain_logic), 1)

print(f'{"unit":<24} {"cells":>6}')
for index, (unit, _, _) in enumerate(UNITS):
    print(f'{unit:<24} {counts[index]:>6}')
for group in ('clock tree', 'repair buffers', 'tie cells', 'spare cells'):
    print(f'{group:<24} {others[group]:>6}')
print(f'{"unassigned logic":<24} {len(unassigned):>6}')
print(f'{"macros":<24} {others["macro"]:>6}')
print(f'unassigned logic other than buffers and inverters: '
      f'{len(plain_unassigned)} of {len(plain_logic)} ({100 * share:.2f}%, limit {100 * UNASSIGNED_LIMIT:.0f}%)')

if share > UNASSIGNED_LIMIT:
    fail(f'unassigned logic {100 * share:.2f}% is above {100 * UNASSIGNED_LIMIT:.0f}%, '
         f'among them {" ".join(plain_unassigned[:5])}')
empty = [unit for index, (unit, _, _) in enumerate(UNITS) if counts[index] == 0]
if empty:
    fail(f'no cells found for {", ".join(empty)}')

# SHAPES
layout = db.Layout()
layout.dbu = 1 / dbu
top = layout.create_cell('ssu')
grey_layer = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)
unit_layers = [layout.layer(index, 0) for index in range(len(UNITS))]
gate_layer = layout.layer(103, 0)

gates_drawn = 0
for name, (master, (x, y, orientation)) in components.items():
    if kind[name] == 'skipped':
        continue
    width, height = (round(size * dbu) for size in masters[master]['size'])
    if orientation in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    unit = assigned.get(name)
    if kind[name] == 'macro':
        layer = macro_layer
    elif unit is None or UNITS[unit][2] is None:
        layer = grey_layer
    else:
        layer = unit_layers[unit]
    top.shapes(layer).insert(db.Box(x, y, x + width, y + height))
    # A clock gate of registers is too small to see, so a mark is drawn over it.
    if GATE_CELL.search(name):
        mark = round(GATE_MARK * dbu)
        gates_drawn += 1
        top.shapes(gate_layer).insert(db.Box(x - mark, y - mark, x + width + mark, y + height + mark))
die_box = db.Box(*die)
top.shapes(macro_layer).insert(die_box)

# VIEW
SAMPLES = 2


def new_view(shown, styles):
    view = lay.LayoutView()
    view.show_layout(shown, False)
    view.max_hier()
    view.clear_layers()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-font', '0')
    view.set_config('default-font-size', '0')
    for layer, colour, dither, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    return view


# LEGEND ENTRIES
grey_count = (counts[CLOCKS] + others['clock tree'] + others['repair buffers']
              + others['tie cells'] + others['spare cells'] + len(unassigned))
entries = [(unit_layers[index], [unit], counts[index])
           for index, (unit, _, colour) in enumerate(UNITS) if colour is not None]
entries += [(grey_layer, ['clock tree, clock mux,', 'repair buffers, ties,', 'spares, unassigned logic'], grey_count),
            (macro_layer, ['SRAM macros'], others['macro']),
            (gate_layer, ['clock gates of registers'], gates_drawn)]
with open(def_path, 'rb') as source:
    digest = hashlib.sha256(source.read()).hexdigest()
caption = f'cells by unit, {def_path} (sha256 {digest[:8]})'

# TEXT SIZES
# Text is drawn in the viewer's screen font, whose size is fixed in pixels
# whatever the zoom. Each string is drawn once on a scratch picture at one
# pixel per um, and its ink is measured there.
PROBE_ROW = 40
PROBE_ANCHOR = 10
texts = sorted({line for _, lines, _ in entries for line in lines}
               | {str(count) for _, _, count in entries} | {caption})
probe = db.Layout()
probe_cell = probe.create_cell('probe')
probe_layer = probe.layer(1, 0)
for row, text in enumerate(texts):
    anchor = db.DVector(PROBE_ANCHOR, PROBE_ANCHOR - (row + 1) * PROBE_ROW)
    probe_cell.shapes(probe_layer).insert(db.DText(text, db.DTrans(anchor)))
probe_width = PROBE_ANCHOR + 20 * max(len(text) for text in texts)
probe_height = PROBE_ROW * len(texts)
pixels = new_view(probe, [(probe_layer, 0x000000, 0, 0)]).get_pixels_with_options(
    probe_width, probe_height, 0, SAMPLES, 0, db.DBox(0, -probe_height, probe_width, 0))
ink_right = [None] * len(texts)
ink_rows = [[] for _ in texts]
for y in range(probe_height):
    row = y // PROBE_ROW
    inked = [x for x in range(probe_width) if pixels.pixel(x, y) & 0xffffff != 0xffffff]
    if inked:
        ink_right[row] = max(ink_right[row] or 0, inked[-1])
        ink_rows[row].append(y - row * PROBE_ROW)
for row, text in enumerate(texts):
    if ink_right[row] is None:
        fail(f'the text "{text}" leaves no ink on the scratch picture')
    if ink_right[row] == probe_width - 1 or min(ink_rows[row]) == 0 or max(ink_rows[row]) == PROBE_ROW - 1:
        fail(f'the text "{text}" runs off its place on the scratch picture')
width_of = {text: ink_right[row] - PROBE_ANCHOR + 1 for row, text in enumerate(texts)}

# Text is centred on its line by the ink of the digits, which stand on the
# baseline and reach the height of the capitals.
digit_rows = [y for row, text in enumerate(texts) if text.isdigit() for y in ink_rows[row]]
ink_middle = PROBE_ROW - PROBE_ANCHOR - (min(digit_rows) + max(digit_rows) + 1) / 2

# LEGEND
# Sizes are pixels of the PNG.
PICTURE_WIDTH = 1000
MARGIN = 12
LINE = 17
SWATCH = 11
LABEL_GAP = 7
COUNT_GAP = 16
COLUMN_GAP = 28
WIDE_DIE = 2.0                      # width to height, above which the legend goes below the die

label_width = max(width_of[line] for _, lines, _ in entries for line in lines)
count_width = max(width_of[str(count)] for _, _, count in entries)
column_width = SWATCH + LABEL_GAP + label_width + COUNT_GAP + count_width

# Pixel positions count from the die's lower left corner, upwards.
die_width = die_box.width() / dbu
die_height = die_box.height() / dbu
if die_width > WIDE_DIE * die_height:
    scale = (PICTURE_WIDTH - 2 * MARGIN) / die_width
    columns = max(1, int((PICTURE_WIDTH - 2 * MARGIN + COLUMN_GAP) // (column_width + COLUMN_GAP)))
    legend_left = 0
    legend_top = -LINE / 2
else:
    scale = (PICTURE_WIDTH - 2 * MARGIN - COLUMN_GAP - column_width) / die_width
    columns = 1
    legend_left = die_width * scale + COLUMN_GAP
    legend_top = die_height * scale
if scale <= 0:
    fail(f'the legend, {column_width} pixels wide, leaves no room for the die')

# Entries fill the columns top to bottom, and an entry of several lines is
# never split between two columns.
line_count = sum(len(lines) for _, lines, _ in entries)
rows = -(-line_count // columns)
while True:
    groups = [[]]
    used = 0
    for entry in entries:
        if groups[-1] and used + len(entry[1]) > rows:
            groups.append([])
            used = 0
        groups[-1].append(entry)
        used += len(entry[1])
    if len(groups) <= columns:
        break
    rows += 1


def to_dbu(pixels):
    return round(pixels / scale * dbu)


def place_text(text, x, middle):
    anchor = db.Vector(die_box.left + to_dbu(x), die_box.bottom + to_dbu(middle - ink_middle))
    top.shapes(text_layer).insert(db.Text(text, db.Trans(anchor)))


# Below the die the columns are spread over its width.
column_pitch = column_width + COLUMN_GAP
if len(groups) > 1:
    column_pitch = (die_width * scale - column_width) / (len(groups) - 1)
for column, group in enumerate(groups):
    left = legend_left + column * column_pitch
    line = 0
    for layer, lines, count in group:
        middle = legend_top - (line + 0.5) * LINE
        swatch = db.Box(to_dbu(left), to_dbu(middle - SWATCH / 2), to_dbu(left + SWATCH), to_dbu(middle + SWATCH / 2))
        top.shapes(layer).insert(swatch.moved(die_box.left, die_box.bottom))
        place_text(str(count), left + column_width - width_of[str(count)], middle)
        for label in lines:
            place_text(label, left + SWATCH + LABEL_GAP, legend_top - (line + 0.5) * LINE)
            line += 1
caption_middle = min(0, legend_top - rows * LINE) - LINE
place_text(caption, 0, caption_middle)

# PICTURE
styles = [(grey_layer, GREY, 0, 0)]
styles += [(unit_layers[index], colour, 0, 0) for index, (_, _, colour) in enumerate(UNITS) if colour is not None]
styles += [(macro_layer, MACRO_OUTLINE, 1, 2), (gate_layer, 0x000000, 1, 2), (text_layer, 0x000000, 0, 0)]
view = new_view(layout, styles)

# Rows are under two pixels high, so the picture is drawn with 2x2 samples per
# pixel to keep them from breaking into lines.
picture_top = max(die_height * scale, legend_top) + MARGIN
picture_bottom = caption_middle - LINE / 2 - MARGIN
picture = db.DBox(die_box.left / dbu - MARGIN / scale, die_box.bottom / dbu + picture_bottom / scale,
                  die_box.left / dbu + (PICTURE_WIDTH - MARGIN) / scale, die_box.bottom / dbu + picture_top / scale)
picture_height = round(picture_top - picture_bottom)
view.zoom_box(picture)
view.save_image_with_options(png_path, PICTURE_WIDTH, picture_height, 0, SAMPLES, 0)
print(f'wrote {png_path} ({PICTURE_WIDTH} x {picture_height}, {os.path.getsize(png_path)} bytes)')
