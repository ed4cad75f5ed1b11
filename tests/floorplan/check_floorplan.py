#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from level_settings import level_name, level_settings  # noqa: E402

# TARGETS
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
MACRO_COUNT = 8
SIDE_CHANNEL = 60.0
BANK_CHANNEL = 70.0
SIGNAL_LAYERS = "Metal1-Metal5"
SUPPLY_LAYER = "TopMetal1"
FORBIDDEN_LAYER = "TopMetal2"
SCAN_FLOP = "sg13g2_sdfrbpq_1"
CHAIN_COUNT = 8
CHAIN_TREES = {"bx": [0, 1], "core": [2, 3, 4, 5, 6, 7]}
TREE_ROOTS = {"bx": r"^u_scan_mux_bx[./]", "core": r"^u_scan_mux_core[./]"}
CHAIN_BALANCE = 2.0
SYNC_FIRST_STAGE = r"(^|[./])u_[^./]*sync[^./]*[./]stage1_q"
SPARE = r"^spare_"                  # spare cells for a metal-only change stay off the chains
REPEATER = r"sg13g2_(buf|dlygate4sd\d|inv)_"

# FENCES
HIT_STAGES = {"hit_stage1_q": r"^u_hit_pipe\.stage1_q\[", "hit_stage2_q": r"^u_hit_pipe\.stage2_q\["}
HIT_STAGE_REGISTERS = 128
HIT_STAGE_FILL = 0.60
PACKER_REGISTERS = r"^u_packer\.(read_pointer_q|write_pointer_q|filled_q|reserved_q|word_q|output_data_q|output_valid_q)"
PACKER_REGISTER_COUNT = 58

EDGE_GROUPS = {
    "west": r"^(stub_in|stub_bc0|hit_in)",
    "east": r"^(hit_out|frm_)",
    "north": r"^(pkt_|clk_|rst_|test_mode$|scan_)",
}
EDGE_LAYERS = {"west": {"Metal3", "Metal5"}, "east": {"Metal3", "Metal5"}, "north": {"Metal2", "Metal4"}}
EDGE_DISTANCE = 5.0                 # um from the die edge to a pin's origin

# Positions and sizes are kept in database units until they are printed.
DBU = 1000


# SETTINGS

def setting(settings, name):
    if name not in settings:
        raise ValueError(f"{name} not set in the settings of level {level_name()}")
    return settings[name]


def read_settings(path):
    with open(path) as stream:
        settings = json.load(stream)
    if not isinstance(settings, dict):
        raise ValueError(f"{path}: no JSON object of settings")
    return settings


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.is_block = False
        self.width = 0
        self.height = 0
        self.pins = {}
        self.pin_centres = {}
        self.layers = set()


def read_lef(path, masters, vias):
    with open(path) as stream:
        text = stream.read()
    for match in re.finditer(r"^MACRO[ \t]+(\S+)[ \t]*$(.*?)^END[ \t]+\1[ \t]*$", text, re.M | re.S):
        master = Master(match.group(1))
        body = match.group(2)
        master.is_block = bool(re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M))
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
        master.width = round(float(size.group(1)) * DBU)
        master.height = round(float(size.group(2)) * DBU)
        for pin in re.finditer(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", body, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            master.pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                         use.group(1) if use else "SIGNAL")
            rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin.group(2))
            if rect:
                x1, y1, x2, y2 = (float(value) * DBU for value in rect.groups())
                master.pin_centres[pin.group(1)] = (round((x1 + x2) / 2), round((y1 + y2) / 2))
        master.layers = set(re.findall(r"LAYER\s+(\w+)", body))
        masters[master.name] = master
    for match in re.finditer(r"^VIA[ \t]+(\S+)[^\n]*$(.*?)^END[ \t]+\1[ \t]*$", text, re.M | re.S | re.I):
        vias[match.group(1)] = set(re.findall(r"LAYER\s+(\w+)", match.group(2)))
    grid = re.search(r"^\s*MANUFACTURINGGRID\s+(\S+)\s*;", text, re.M)
    sites = {}
    for match in re.finditer(r"^SITE[ \t]+(\S+)[ \t]*$(.*?)^END[ \t]+\1[ \t]*$", text, re.M | re.S):
        size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match.group(2))
        sites[match.group(1)] = (round(float(size.group(1)) * DBU), round(float(size.group(2)) * DBU))
    return (float(grid.group(1)) if grid else None), sites


# DEF

def plain(name):
    return name.replace("\\", "")


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}\s*$", text, re.M | re.S)
    if not match:
        raise ValueError(f"no {section} section")
    return [s.split() for s in match.group(1).split(";") if s.strip()]


def point_after(tokens, index):
    # tokens[index] is "(" of "( x y )"
    return int(tokens[index + 1]), int(tokens[index + 2])


class Design:
    def __init__(self, path, masters, vias):
        with open(path) as stream:
            text = stream.read()
        self.path = path
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if not units or int(units.group(1)) != DBU:
            raise ValueError(f"{path}: expected {DBU} database units per micron")

        die = re.search(r"^DIEAREA(.*?);", text, re.M)
        self.die_points = [tuple(map(int, p)) for p in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]

        self.rows = []
        for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                 text, re.M):
            self.rows.append(dict(site=match.group(2), x=int(match.group(3)), y=int(match.group(4)),
                                  columns=int(match.group(6)), lines=int(match.group(7)),
                                  step_x=int(match.group(8)), step_y=int(match.group(9))))

        self.vias = dict(vias)
        if re.search(r"^VIAS\s+\d+", text, re.M):
            for tokens in statements(text, "VIAS"):
                if "LAYERS" in tokens:
                    at = tokens.index("LAYERS")
                    self.vias[tokens[1]] = set(tokens[at + 1:at + 4])
                else:
                    self.vias[tokens[1]] = {tokens[i + 1] for i, t in enumerate(tokens) if t in ("RECT", "POLYGON")}

        self.components = {}
        for tokens in statements(text, "COMPONENTS"):
            name, master = tokens[1], tokens[2]
            if master not in masters:
                raise ValueError(f"{path}: component {name} of unknown master {master}")
            entry = dict(name=name, plain=plain(name), master=masters[master], status=None, x=None, y=None, orient=None)
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                    entry["status"] = token
                    entry["x"], entry["y"] = point_after(tokens, index + 1)
                    entry["orient"] = tokens[index + 5]
            self.components[name] = entry

        self.pins = {}
        for tokens in statements(text, "PINS"):
            pin = dict(name=tokens[1], net=None, use="SIGNAL", ports=[])
            port = None
            for index, token in enumerate(tokens):
                if token == "NET":
                    pin["net"] = tokens[index + 1]
                elif token == "USE":
                    pin["use"] = tokens[index + 1]
                elif token == "PORT" or (token == "LAYER" and port is None):
                    port = dict(layers=[], point=None, orient=None)
                    pin["ports"].append(port)
                if token == "LAYER":
                    port["layers"].append(tokens[index + 1])
                elif token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                    port["point"] = point_after(tokens, index + 1)
                    port["orient"] = tokens[index + 5]
            self.pins[pin["name"]] = pin

        self.regions = {}
        if re.search(r"^REGIONS\s+\d+", text, re.M):
            for tokens in statements(text, "REGIONS"):
                numbers = [int(t) for t in tokens if re.fullmatch(r"-?\d+", t)]
                self.regions[tokens[1]] = [tuple(numbers[i:i + 4]) for i in range(0, len(numbers) - 3, 4)]

        self.blockages = []
        if re.search(r"^BLOCKAGES\s+\d+", text, re.M):
            for tokens in statements(text, "BLOCKAGES"):
                rect = [int(t) for t in tokens[tokens.index("RECT") + 1:] if re.fullmatch(r"-?\d+", t)][:4]
                density = float(tokens[tokens.index("PARTIAL") + 1]) if "PARTIAL" in tokens else 100.0
                self.blockages.append(dict(kind=tokens[1], density=density, rect=tuple(rect),
                                           layer=tokens[tokens.index("LAYER") + 1] if "LAYER" in tokens else None))

        self.special_layers = defaultdict(int)
        for tokens in statements(text, "SPECIALNETS"):
            self.count_route_layers(tokens, self.special_layers)

        self.nets = {}
        self.net_of = {}
        self.wire_layers = defaultdict(int)
        for tokens in statements(text, "NETS"):
            name = tokens[1]
            terminals = []
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                terminals.append((tokens[index + 1], tokens[index + 2]))
                index += 4
            self.nets[name] = terminals
            for terminal in terminals:
                self.net_of[terminal] = name
            self.count_route_layers(tokens, self.wire_layers)

    def count_route_layers(self, tokens, counter):
        routed = False
        for index, token in enumerate(tokens):
            if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD") and tokens[index - 1] == "+":
                routed = True
                counter[tokens[index + 1] if token != "SHIELD" else tokens[index + 2]] += 1
            elif routed and token == "NEW":
                counter[tokens[index + 1]] += 1
            elif routed and token in self.vias:
                for layer in self.vias[token]:
                    counter[layer] += 1

    def box(self, component):
        master = component["master"]
        width, height = master.width, master.height
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def core(self):
        boxes = [(r["x"], r["y"], r["x"] + r["columns"] * r["step_x"],
                  r["y"] + self.site_height(r) + (r["lines"] - 1) * r["step_y"]) for r in self.rows]
        if not boxes:
            raise ValueError(f"{self.path}: no rows")
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

    def site_height(self, row):
        return self.sites[row["site"]][1]

    def row_boxes(self):
        return [(r["x"], r["y"], r["x"] + r["columns"] * r["step_x"], r["y"] + self.site_height(r)) for r in self.rows]

    def die(self):
        xs = [p[0] for p in self.die_points]
        ys = [p[1] for p in self.die_points]
        return (min(xs), min(ys), max(xs), max(ys))

    def macros(self):
        return [c for c in self.components.values() if c["master"].is_block]

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                if self.pins[pin]["ports"] and self.direction_of_port(pin) == "INPUT":
                    return ("PIN", pin)
                continue
            direction = self.components[inst]["master"].pins.get(pin, ("INPUT",))[0]
            if direction == "OUTPUT":
                return (inst, pin)
        return None

    def direction_of_port(self, name):
        return self.port_directions.get(name, "INPUT")


def read_port_directions(path):
    with open(path) as stream:
        text = stream.read()
    return {tokens[1]: tokens[tokens.index("DIRECTION") + 1]
            for tokens in statements(text, "PINS") if "DIRECTION" in tokens}


def um(value):
    return value / DBU


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def intersect(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def inside(box, outer):
    return outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3]


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def trace_back(design, net, passed):
    """The cell pin or port behind a net's repeaters, and whether they invert."""
    # Repair may put buffers, delay cells or pairs of inverters into a path; an odd count inverts the data.
    inverted = False
    for _ in range(32):
        driver = design.driver(net) if net else None
        if driver is None or driver[0] == "PIN":
            return driver, inverted
        master = design.components[driver[0]]["master"]
        if not re.match(REPEATER, master.name):
            return (plain(driver[0]), driver[1]), inverted
        inverted ^= master.name.startswith("sg13g2_inv_")
        passed.append(driver[0])
        net = design.net_of.get((driver[0], "A"))
    return None, inverted


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return math.hypot(dx, dy) if dx and dy else max(dx, dy)


# REPORT

class Report:
    def __init__(self):
        self.items = []

    def add(self, key, title, function):
        number = len(self.items) + 1
        try:
            status, measured, limit = function()
        except Exception as error:    # an item that cannot be measured fails
            status, measured, limit = "FAIL", f"cannot measure: {error}", "-"
        self.items.append((number, key, status, title, measured, limit))
        print(f"{number:2d} {status:6s} {key:20s} {title}")
        print(f"   measured: {measured}")
        print(f"   limit:    {limit}")
        sys.stdout.flush()

    def failed(self):
        return [item for item in self.items if item[2] == "FAIL"]


def verdict(ok):
    return "PASS" if ok else "FAIL"


def listing(names, count=5):
    names = sorted(names)
    text = ", ".join(names[:count])
    return text + (f" and {len(names) - count} more" if len(names) > count else "")


# CHECKS

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True, help="placed layout")
    parser.add_argument("--floorplan-def", required=True, help="layout at the floorplan, after the scan swap")
    parser.add_argument("--regions-def", required=True, help="layout after global placement")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--macro-script", default="flow/macros.tcl")
    parser.add_argument("--limits", default=f"signoff/{level_name()}.limits.toml")
    parser.add_argument("--scan-spare", action="append", default=[], metavar="NAME",
                        help="spare flop that a metal-only change has put on a chain")
    parser.add_argument("--settings", metavar="JSON",
                        help="the level's settings as tests/level_settings.tcl --json writes them, in place of the level's files")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings) if args.settings else level_settings()
        masters, vias = {}, {}
        grid, sites = None, {}
        for name in ("tech_lef", "cell_lef", "macro_lef"):
            lef_grid, lef_sites = read_lef(setting(settings, name), masters, vias)
            grid = grid or lef_grid
            sites.update(lef_sites)
        if grid is None:
            raise ValueError("no manufacturing grid in the technology LEF")
        designs = {}
        for key, path in (("placed", args.placed), ("floorplan", args.floorplan_def), ("regions", args.regions_def)):
            design = Design(path, masters, vias)
            design.sites = sites
            design.port_directions = read_port_directions(path)
            designs[key] = design
        with open(args.limits, "rb") as stream:
            limits = tomllib.load(stream)
        chains = read_chains(args.chains)
    except Exception as error:
        print(f"FAIL   cannot read the inputs: {error}")
        return 1

    placed = designs["placed"]
    floorplan = designs["floorplan"]
    regions_design = designs["regions"]

    # FLOORPLAN
    # The outline, its ratio and the macro master are the level's; the channels and the
    # scan flop are the same in every level.
    level = level_name()
    level_file = args.settings or f"flow/levels/{level}.tcl"
    macro_master = setting(settings, "macro_master")

    def check_settings():
        site_width, row_height = sites[setting(settings, "site")]
        outline = floorplan.core()
        columns = (outline[2] - outline[0]) / site_width
        rows = (outline[3] - outline[1]) / row_height
        expected = {name: int(setting(settings, name)) for name in ("core_sites", "core_rows")}
        wrong = [name for name, value in (("core_sites", columns), ("core_rows", rows))
                 if abs(value - expected[name]) > 1e-9]
        bank_channel = float(setting(settings, "bank_channel"))
        side_channel = float(setting(settings, "side_channel"))
        scan_flop = setting(settings, "scan_flop")
        if abs(bank_channel - BANK_CHANNEL) > 1e-9:
            wrong.append("bank_channel")
        if side_channel < SIDE_CHANNEL:
            wrong.append("side_channel")
        if scan_flop != SCAN_FLOP:
            wrong.append("scan_flop")
        measured = (f"floorplan core {columns:g} sites by {rows:g} rows; bank_channel {bank_channel}, "
                    f"side_channel {side_channel}, macro_master {macro_master}, scan_flop {scan_flop}")
        if wrong:
            measured += f"; off target: {', '.join(wrong)}"
        limit = (f"core_sites {expected['core_sites']}, core_rows {expected['core_rows']}, macro_master {macro_master} "
                 f"({level_file}); side_channel >= {SIDE_CHANNEL}, bank_channel {BANK_CHANNEL}, scan_flop {SCAN_FLOP}")
        return verdict(not wrong), measured, limit

    def check_outline():
        problems = []
        for design in (floorplan, placed):
            points = design.die_points
            xs = {p[0] for p in points}
            ys = {p[1] for p in points}
            if not (len(points) == 2 or (len(points) == 4 and len(xs) == 2 and len(ys) == 2)):
                problems.append(f"{design.path} outline has {len(points)} points, not a rectangle")
        if floorplan.die() != placed.die() or floorplan.core() != placed.core():
            problems.append("placed outline differs from the floorplan")
        die, core = placed.die(), placed.core()
        measured = (f"die {um(die[2] - die[0]):.2f} x {um(die[3] - die[1]):.2f} um, "
                    f"core {um(core[2] - core[0]):.2f} x {um(core[3] - core[1]):.2f} um at "
                    f"({um(core[0]):.2f}, {um(core[1]):.2f})")
        if problems:
            measured += "; " + "; ".join(problems)
        return verdict(not problems), measured, "rectangular die, same die and core at floorplan and placement"

    def check_utilization():
        core = floorplan.core()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        cell_area = macro_area = 0
        unswapped = []
        unscanned = setting(settings, "unscanned_flops")
        for component in floorplan.components.values():
            master = component["master"]
            area = master.width * master.height
            if master.is_block:
                macro_area += area
                continue
            cell_area += area
            if is_flop(master) and not is_scan(master) and not re.search(unscanned, component["plain"]):
                unswapped.append(component["plain"])
        utilization = (cell_area + macro_area) / core_area
        measured = (f"{100 * utilization:.2f} % = (cells {um(um(cell_area)):.0f} + macros {um(um(macro_area)):.0f} um2) "
                    f"/ core {um(um(core_area)):.0f} um2, {len(unswapped)} flops left unswapped")
        ok = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE + 1e-12 and not unswapped
        return verdict(ok), measured, f"{100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f} %, after the scan swap"

    def check_aspect():
        target = float(setting(settings, "aspect_ratio"))
        tolerance = float(setting(settings, "aspect_tolerance"))
        core = floorplan.core()
        width, height = core[2] - core[0], core[3] - core[1]
        ratio = width / height
        ok = width > height and abs(ratio / target - 1) <= tolerance + 1e-12
        return (verdict(ok), f"{ratio:.4f} (core {um(width):.2f} x {um(height):.2f} um, "
                f"{100 * (ratio / target - 1):+.2f} %)",
                f"{target:g}:1 long east-west, within {100 * tolerance:g} % (aspect_ratio, aspect_tolerance of {level_file})")

    # MACROS
    macros = placed.macros()
    core = placed.core()

    def columns():
        by_x = defaultdict(list)
        for macro in macros:
            by_x[macro["x"]].append(macro)
        if len(by_x) != 2:
            raise ValueError(f"macros stand at {len(by_x)} x positions, not 2")
        west, east = (sorted(by_x[x], key=lambda m: m["y"]) for x in sorted(by_x))
        return {"west": west, "east": east}

    def banks():
        result = []
        for side, column in columns().items():
            for index in range(0, len(column), 2):
                result.append((side, column[index], column[index + 1]))
        return result

    def check_macro_master():
        names = defaultdict(int)
        for macro in macros:
            names[macro["master"].name] += 1
        ok = names == {macro_master: MACRO_COUNT}
        unfixed = [m["plain"] for m in macros if m["status"] != "FIXED"]
        measured = ", ".join(f"{count} x {name}" for name, count in names.items()) or "no macro"
        if unfixed:
            measured += f"; not fixed: {listing(unfixed)}"
        return verdict(ok and not unfixed), measured, f"{MACRO_COUNT} x {macro_master}, fixed"

    def check_columns():
        problems = []
        parts = []
        for side, column in columns().items():
            boxes = [placed.box(m) for m in column]
            if len(column) != 4:
                problems.append(f"{side} column holds {len(column)}")
            if boxes[0][1] != core[1]:
                problems.append(f"{side} column starts {um(boxes[0][1] - core[1]):.2f} um above the core edge")
            parts.append(f"{side}: {len(column)} at x {um(boxes[0][0]):.2f}, bottom {um(boxes[0][1] - core[1]):.2f} um "
                         f"above the core edge, top at y {um(boxes[-1][3]):.2f}")
            for lower, upper in zip(boxes, boxes[1:]):
                if upper[1] < lower[3]:
                    problems.append(f"{side} column overlaps")
        west, east = columns().values()
        if placed.box(west[0])[2] >= placed.box(east[0])[0]:
            problems.append("columns overlap")
        measured = "; ".join(parts + problems)
        return verdict(not problems), measured, "two columns of four, flush with the south core edge"

    def check_orientation():
        wrong = []
        parts = []
        for side, lower, upper in banks():
            parts.append(f"{plain(lower['name']).split('.')[0]} {lower['orient']}/{upper['orient']}")
            if lower["orient"] != "FS":
                wrong.append(f"{lower['plain']} (lower) is {def_orient(lower['orient'])}")
            if upper["orient"] != "N":
                wrong.append(f"{upper['plain']} (upper) is {def_orient(upper['orient'])}")
        measured = "banks lower/upper in DEF terms: " + ", ".join(parts)
        if wrong:
            measured += "; " + "; ".join(wrong)
        return verdict(not wrong), measured, "lower macro MX (DEF FS, pins up), upper R0 (DEF N, pins down)"

    def check_side_channels():
        column = columns()
        west = um(placed.box(column["west"][0])[0] - core[0])
        east = um(core[2] - max(placed.box(m)[2] for m in column["east"]))
        ok = west >= SIDE_CHANNEL and east >= SIDE_CHANNEL
        return verdict(ok), f"west {west:.2f} um, east {east:.2f} um", f">= {SIDE_CHANNEL:.0f} um"

    def check_bank_channels():
        row_height = um(sites[setting(settings, "site")][1])
        channels = []
        for side, lower, upper in banks():
            channels.append(um(placed.box(upper)[1] - placed.box(lower)[3]))
        ok = all(BANK_CHANNEL <= c < BANK_CHANNEL + row_height for c in channels)
        return (verdict(ok), ", ".join(f"{c:.2f}" for c in channels) + " um",
                f"{BANK_CHANNEL:.0f} um, rounded up to the row pitch (< {BANK_CHANNEL + row_height:.2f} um)")

    def pin_point(component, pin):
        px, py = component["master"].pin_centres[pin]
        width, height = component["master"].width, component["master"].height
        offsets = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py)}
        if component["orient"] not in offsets:
            raise ValueError(f"{component['plain']} is turned {component['orient']}")
        dx, dy = offsets[component["orient"]]
        return component["x"] + dx, component["y"] + dy

    def check_read_registers():
        channel_of = {}
        for side, lower, upper in banks():
            channel = (placed.box(lower)[0], placed.box(lower)[3], placed.box(lower)[2], placed.box(upper)[1])
            channel_of[lower["name"]] = channel_of[upper["name"]] = channel
        problems = []
        offsets = []
        for macro in macros:
            pins = [pin for pin, (direction, _) in macro["master"].pins.items()
                    if direction == "OUTPUT" and pin.startswith("B_DOUT")]
            if not pins:
                problems.append(f"{macro['plain']} has no B_DOUT pin")
            for pin in pins:
                net = placed.net_of.get((macro["name"], pin))
                registers = [placed.components[inst] for inst, load in placed.nets.get(net, [])
                             if inst != "PIN" and load == "D" and is_flop(placed.components[inst]["master"])]
                if len(registers) != 1:
                    problems.append(f"{macro['plain']}/{pin} loads {len(registers)} register D pins")
                    continue
                box = placed.box(registers[0])
                centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                x, y = pin_point(macro, pin)
                offsets.append((abs(centre[0] - x) + abs(centre[1] - y), abs(centre[0] - x)))
                channel = channel_of[macro["name"]]
                if not overlap(box, channel):
                    problems.append(f"{registers[0]['plain']} outside the bank channel of {macro['plain']}")
                elif offsets[-1][0] > BANK_CHANNEL * DBU:
                    problems.append(f"{registers[0]['plain']} {um(offsets[-1][0]):.1f} um from {macro['plain']}/{pin}")
        measured = f"{len(offsets)} B_DOUT pins of {len(macros)} macros, each loading one register"
        if offsets:
            measured += (f"; pin to register centre up to {um(max(o[0] for o in offsets)):.2f} um "
                         f"(mean {um(sum(o[0] for o in offsets) / len(offsets)):.2f}), "
                         f"across up to {um(max(o[1] for o in offsets)):.2f} um")
        if problems:
            measured += f"; {len(problems)} problems: {listing(problems, 3)}"
        return (verdict(offsets and not problems), measured,
                f"every B_DOUT pin drives one register in its bank channel, centre within {BANK_CHANNEL:.0f} um of the pin")

    def check_halos():
        halo = float(setting(settings, "macro_halo"))
        row_height = um(sites[setting(settings, "site")][1])
        rows = placed.row_boxes()
        clearances = []
        for macro in macros:
            box = placed.box(macro)
            clearances.append(min(um(gap(box, row)) if not overlap(box, row) else 0.0 for row in rows))
        ok = all(halo <= c <= halo + row_height for c in clearances)
        return (verdict(ok), f"rows clear the macros by {min(clearances):.2f} to {max(clearances):.2f} um",
                f"halo {halo:.1f} um from the settings, no wider than halo + one row ({halo + row_height:.2f} um)")

    def check_keepouts():
        halo = round(float(setting(settings, "macro_halo")) * DBU)
        with open(args.macro_script) as stream:
            if "-max_density $side_channel_density" not in stream.read():
                raise ValueError(f"{args.macro_script}: the side channels' blockages do not take side_channel_density")
        density = float(setting(settings, "side_channel_density"))
        site_width = sites[setting(settings, "site")][0]
        problems = []
        parts = []
        for side, column in columns().items():
            boxes = [placed.box(m) for m in column]
            top = boxes[-1][3]
            between = (boxes[0][0], boxes[1][3], boxes[0][2], boxes[2][1])
            hard = [b["rect"] for b in placed.blockages if b["kind"] == "PLACEMENT" and b["density"] == 100.0
                    and overlap(b["rect"], between)]
            covered = sum(overlap(r, between) for r in hard)
            area = (between[2] - between[0]) * (between[3] - between[1])
            uncovered = area - covered
            if uncovered > site_width * (between[3] - between[1]):
                problems.append(f"{side}: gap between the banks not blocked")
            parts.append(f"{side} bank gap {um(between[3] - between[1]):.2f} um high, hard blockage covers "
                         f"{100 * covered / area:.2f} %")
            if side == "west":
                channel = (core[0], core[1], boxes[0][0] - halo, top)
            else:
                channel = (boxes[0][2] + halo, core[1], core[2], top)
            partial = [b for b in placed.blockages if b["kind"] == "PLACEMENT" and b["density"] < 100.0
                       and overlap(b["rect"], channel)]
            cover = sum(overlap(b["rect"], channel) for b in partial)
            channel_area = (channel[2] - channel[0]) * (channel[3] - channel[1])
            if not partial or any(b["density"] != density for b in partial) or channel_area - cover > site_width * (channel[3] - channel[1]):
                problems.append(f"{side}: side channel blockage missing, short or not at {density:g} %")
            found = ", ".join(f"{b['density']:g} %" for b in partial) or "none"
            parts.append(f"{side} side channel partial blockage {found}, "
                         f"covers {100 * cover / channel_area:.2f} %")
        measured = "; ".join(parts + problems)
        return (verdict(not problems), measured,
                f"hard blockage between the backs of the banks and {density:g} % partial blockage on each side channel, "
                f"both within one site")

    def check_grid():
        step = round(grid * DBU)
        off = [m["plain"] for m in macros if m["x"] % step or m["y"] % step]
        return (verdict(not off), f"{len(macros) - len(off)} of {len(macros)} on the grid" +
                (f"; off: {listing(off)}" if off else ""), f"{grid} um manufacturing grid")

    # PINS
    die = placed.die()
    signal_pins = {name: pin for name, pin in placed.pins.items() if pin["use"] not in ("POWER", "GROUND")}

    def edge_of(pin):
        if len(pin["ports"]) != 1 or pin["ports"][0]["point"] is None:
            return "unplaced"
        x, y = pin["ports"][0]["point"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        return edge if um(distances[edge]) <= EDGE_DISTANCE else "inside"

    edges = {name: edge_of(pin) for name, pin in signal_pins.items()}

    def group_of(name):
        matches = [edge for edge, pattern in EDGE_GROUPS.items() if re.search(pattern, name)]
        return matches[0] if len(matches) == 1 else None

    def check_edge(edge, north_half):
        def check():
            wanted = {name for name in signal_pins if group_of(name) == edge}
            found = {name for name, e in edges.items() if e == edge}
            missing = wanted - found
            strangers = found - wanted
            low = []
            if north_half:
                low = [name for name in found if signal_pins[name]["ports"][0]["point"][1] < (die[1] + die[3]) / 2]
            measured = f"{len(found)} pins, {len(wanted)} expected"
            if found and north_half:
                ys = [um(signal_pins[n]["ports"][0]["point"][1]) for n in found]
                measured += f", y {min(ys):.2f} to {max(ys):.2f} um (half height {um(die[1] + die[3]) / 2:.2f})"
            if missing:
                measured += f"; missing: {listing(missing)}"
            if strangers:
                measured += f"; not of this edge: {listing(strangers)}"
            if low:
                measured += f"; south half: {listing(low)}"
            limit = EDGE_GROUPS[edge].strip("^").replace("$", "").replace("|", ", ")
            limit = f"exactly {limit}" + (", north half" if north_half else "")
            return verdict(not missing and not strangers and not low and wanted), measured, limit
        return check

    def check_south():
        found = [name for name, edge in edges.items() if edge == "south"]
        return verdict(not found), (f"{len(found)} pins" + (f": {listing(found)}" if found else "")), "no pin"

    def check_ports_known():
        problems = [f"{name} ({edge})" for name, edge in edges.items() if edge in ("unplaced", "inside")]
        problems += [f"{name} (no edge group)" for name in signal_pins if group_of(name) is None]
        return (verdict(not problems), f"{len(signal_pins)} signal ports" + (f"; {listing(problems)}" if problems else ""),
                "every signal port placed on the die edge and named in one edge group")

    def check_pin_layers():
        west = set(setting(settings, "west_layers").split())
        north = set(setting(settings, "north_layers").split())
        wrong_settings = []
        if west != EDGE_LAYERS["west"]:
            wrong_settings.append(f"west_layers {' '.join(sorted(west))}")
        if north != EDGE_LAYERS["north"]:
            wrong_settings.append(f"north_layers {' '.join(sorted(north))}")
        flow_layers = {"west": west, "east": west, "north": north}
        wrong = []
        used = defaultdict(lambda: defaultdict(int))
        for name, pin in signal_pins.items():
            edge = edges[name]
            if edge not in flow_layers:
                continue
            for layer in pin["ports"][0]["layers"]:
                used[edge][layer] += 1
                if layer not in flow_layers[edge] or layer not in EDGE_LAYERS[edge]:
                    wrong.append(f"{name} on {layer}")
        measured = "; ".join(f"{edge} " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
                             for edge, layers in sorted(used.items()))
        measured += f"; settings west_layers {' '.join(sorted(west))}, north_layers {' '.join(sorted(north))}"
        if wrong or wrong_settings:
            measured += "; " + ", ".join(wrong_settings + [listing(wrong)] if wrong else wrong_settings)
        return (verdict(not wrong and not wrong_settings), measured,
                "west and east on Metal3/Metal5, north on Metal2/Metal4, as the settings")

    def check_clock_pair():
        north = sorted((signal_pins[n]["ports"][0]["point"][0], n) for n, e in edges.items() if e == "north")
        order = [name for x, name in north]
        if "clk_hr" not in order or "clk_lr" not in order:
            raise ValueError("clk_hr or clk_lr not on the north edge")
        first, second = order.index("clk_hr"), order.index("clk_lr")
        distance = um(abs(north[first][0] - north[second][0]))
        ok = abs(first - second) == 1
        between = order[min(first, second) + 1:max(first, second)]
        measured = f"{distance:.2f} um apart" + (f", with {listing(between)} between" if between else ", neighbours")
        return verdict(ok), measured, "clk_hr and clk_lr neighbours on the north edge"

    # ROUTING LAYERS
    def check_signal_layers():
        layers = setting(settings, "signal_layers")
        top = limits["routing"]["top_layer"]
        ok = layers == SIGNAL_LAYERS and layers.split("-")[-1] == top
        return verdict(ok), f"signal_layers {layers}, limits top_layer {top}", f"{SIGNAL_LAYERS}, top at Metal5"

    def check_forbidden_layer():
        pins = [name for name, pin in placed.pins.items()
                if any(FORBIDDEN_LAYER in port["layers"] for port in pin["ports"])]
        special = placed.special_layers.get(FORBIDDEN_LAYER, 0)
        wires = placed.wire_layers.get(FORBIDDEN_LAYER, 0)
        masters = sorted({m["master"].name for m in placed.components.values() if FORBIDDEN_LAYER in m["master"].layers})
        above = sorted(layer for layer in placed.wire_layers if layer not in layer_range(SIGNAL_LAYERS) and layer in LAYER_ORDER
                       and not layer.startswith("Via") and layer != "Cont")
        ok = not pins and not special and not wires and not masters and not above
        measured = (f"pins {len(pins)}, special wires and vias {special}, signal wires and vias {wires}, "
                    f"masters drawing it {len(masters)}; signal wires outside {SIGNAL_LAYERS}: {len(above)}; "
                    f"layers of special wires: {', '.join(sorted(placed.special_layers)) or 'none'}; "
                    f"signal wires: {sum(placed.wire_layers.values())} segments")
        return verdict(ok), measured, f"nothing on {FORBIDDEN_LAYER} (its routing tracks are no shape)"

    def check_supply_pins():
        top = limits["routing"]["top_supply_layer"]
        result = []
        wrong = []
        for name, pin in placed.pins.items():
            if pin["use"] not in ("POWER", "GROUND"):
                continue
            layers = {layer for port in pin["ports"] for layer in port["layers"]}
            result.append(f"{name} {len(pin['ports'])} ports on {', '.join(sorted(layers))}")
            if layers != {SUPPLY_LAYER} or top != SUPPLY_LAYER:
                wrong.append(name)
        ok = len(result) >= 2 and not wrong
        return verdict(ok), "; ".join(result) or "no supply pin", f"VDD and VSS on {SUPPLY_LAYER} only"

    # SCAN
    def on_chain_by_design(component):
        return not re.search(SPARE, component["plain"]) or component["plain"] in args.scan_spare

    flops = {c["plain"]: c for c in placed.components.values()
             if is_scan(c["master"]) and on_chain_by_design(c)}
    spare_flops = [c["plain"] for c in placed.components.values()
                   if is_scan(c["master"]) and not on_chain_by_design(c)]
    # A named spare that is no spare scan flop of the layout fails the membership item.
    unknown_spares = [name for name in args.scan_spare if name not in flops or not re.search(SPARE, name)]
    membership = defaultdict(list)
    for chain, members in chains.items():
        for name in members:
            membership[name].append(chain)

    def check_chain_count():
        ids = sorted(chains)
        return (verdict(ids == list(range(CHAIN_COUNT))), f"{len(ids)} chains: {ids}",
                f"{CHAIN_COUNT} chains, 0 to {CHAIN_COUNT - 1}")

    tree_cache = {}

    def tree_of(flop):
        net = placed.net_of.get((flop["name"], "CLK"))
        visited = []
        tree = "unclocked"
        for _ in range(64):
            if net is None:
                break
            if net in tree_cache:
                tree = tree_cache[net]
                break
            visited.append(net)
            driver = placed.driver(net)
            if driver is None:
                tree = f"undriven net {plain(net)}"
                break
            if driver[0] == "PIN":
                tree = f"port {driver[1]}"
                break
            inst = placed.components[driver[0]]
            roots = [name for name, pattern in TREE_ROOTS.items() if re.search(pattern, inst["plain"])]
            if roots:
                tree = roots[0]
                break
            master = inst["master"]
            if "GCLK" in master.pins:
                inputs = ["CLK"]
            else:
                inputs = [p for p, (d, use) in master.pins.items() if d == "INPUT" and use == "SIGNAL"]
            tree = f"behind {inst['plain']}"
            if len(inputs) != 1:
                break
            net = placed.net_of.get((inst["name"], inputs[0]))
        for name in visited:
            tree_cache[name] = tree
        return tree

    def check_trees():
        wrong = []
        parts = []
        for tree, ids in CHAIN_TREES.items():
            for chain in ids:
                trees = defaultdict(int)
                for name in chains.get(chain, []):
                    trees[tree_of(flops[name]) if name in flops else "not a scan flop in the DEF"] += 1
                parts.append(f"{chain}: " + ", ".join(f"{t} {n}" for t, n in sorted(trees.items())))
                if set(trees) != {tree}:
                    wrong.append(str(chain))
        measured = "; ".join(parts) + (f"; mixed or wrong: chains {', '.join(wrong)}" if wrong else "")
        return verdict(not wrong), measured, "chains 0 and 1 clk_bx tree only, 2 to 7 core tree only"

    def check_balance():
        lengths = {chain: len(members) for chain, members in chains.items()}
        ratio = max(lengths.values()) / min(lengths.values())
        return (verdict(ratio <= CHAIN_BALANCE), f"max/min {ratio:.2f} (lengths {', '.join(f'{c}: {n}' for c, n in sorted(lengths.items()))})",
                f"<= {CHAIN_BALANCE:g}")

    def check_chain_ends():
        ends = {chain: members[-1] for chain, members in chains.items() if members}
        wrong = [f"{chain}: {name}" for chain, name in ends.items() if re.search(SYNC_FIRST_STAGE, name)]
        stages = [name for name in flops if re.search(SYNC_FIRST_STAGE, name)]
        measured = f"{len(wrong)} of {len(ends)} chains end on one of {len(stages)} scanned first stages"
        if wrong:
            measured += f": {'; '.join(wrong)}"
        return verdict(not wrong and len(ends) == len(chains)), measured, "no chain ends on a synchronizer's first stage"

    def check_membership():
        missing = [name for name in flops if name not in membership]
        twice = [name for name, ids in membership.items() if len(ids) > 1]
        strangers = [name for name in membership if name not in flops]
        ok = not missing and not twice and not strangers and not unknown_spares
        measured = (f"{len(flops)} scan flops in the DEF and {len(spare_flops)} spare ones, "
                    f"{sum(len(m) for m in chains.values())} chain entries; "
                    f"in no chain {len(missing)}, in more than one {len(twice)}, chain entries that are no scan flop "
                    f"{len(strangers)}")
        if args.scan_spare:
            measured += f"; spares counted as scan flops: {listing(args.scan_spare, 3)}"
        for label, names in (("in no chain", missing), ("twice", twice), ("no scan flop", strangers),
                             ("named spare that is no spare scan flop", unknown_spares)):
            if names:
                measured += f"; {label}: {listing(names, 3)}"
        return verdict(ok), measured, "every scan flop in exactly one chain"

    def check_scan_master():
        of_master = [c["plain"] for c in placed.components.values()
                     if c["master"].name == SCAN_FLOP and on_chain_by_design(c)]
        missing = [name for name in of_master if name not in membership]
        others = defaultdict(int)
        for name, flop in flops.items():
            if flop["master"].name != SCAN_FLOP:
                others[flop["master"].name] += 1
        measured = (f"{len(of_master) - len(missing)} of {len(of_master)} {SCAN_FLOP} in a chain; "
                    f"other scan masters: {', '.join(f'{n} {c}' for n, c in others.items()) or 'none'}")
        if missing:
            measured += f"; in no chain: {listing(missing, 3)}"
        return verdict(not missing and of_master), measured, f"every {SCAN_FLOP} in a chain, spares apart"

    def check_unscanned():
        pattern = setting(settings, "unscanned_flops")
        plain_flops = [c["plain"] for c in placed.components.values() if is_flop(c["master"]) and not is_scan(c["master"])]
        wrong = [name for name in plain_flops if not re.search(pattern, name)]
        measured = f"{len(plain_flops)} flops without scan, {len(wrong)} outside {pattern}"
        if wrong:
            measured += f": {listing(wrong, 3)}"
        return verdict(not wrong), measured, f"only the clock-mux flops ({pattern}) unscanned"

    passed_cells = []

    def source_of(net):
        return trace_back(placed, net, passed_cells)

    def check_stitch():
        broken = []
        for chain, members in sorted(chains.items()):
            previous = ("PIN", f"scan_in[{chain}]")
            for name in members:
                flop = flops.get(name)
                if flop is None:
                    broken.append(f"{chain}: {name} missing")
                    break
                source, inverted = source_of(placed.net_of.get((flop["name"], "SCD")))
                if source != previous or inverted:
                    broken.append(f"{chain}: SCD of {name}" + (" inverted" if inverted else ""))
                previous = (name, "Q")
            out = f"scan_out[{chain}]"
            net = placed.pins.get(out, {}).get("net")
            if net is None or source_of(net) != (previous, False):
                broken.append(f"{chain}: {out}")
        measured = (f"{len(chains)} chains traced from scan_in to scan_out, {len(broken)} breaks, "
                    f"{len(set(passed_cells))} buffers and inverters passed on the way")
        if broken:
            measured += f": {'; '.join(broken[:5])}"
        return verdict(not broken and chains), measured, "scan_in[i], every SCD in chain order and scan_out[i] connected"

    # REGIONS AFTER GLOBAL PLACEMENT
    def column_boxes():
        design = regions_design
        by_x = defaultdict(list)
        for macro in design.macros():
            by_x[macro["x"]].append(design.box(macro))
        if len(by_x) != 2:
            raise ValueError("macros not in two columns after global placement")
        return [sorted(by_x[x], key=lambda b: b[1]) for x in sorted(by_x)]

    def region_boxes():
        area_core = regions_design.core()
        west, east = column_boxes()
        top = max(b[3] for b in west + east)
        boxes = {
            "intake (above west column)": (area_core[0], top, west[0][2], area_core[3]),
            "packer (above east column)": (east[0][0], top, area_core[2], area_core[3]),
            "centre column": (west[0][2], area_core[1], east[0][0], area_core[3]),
            "north band": (area_core[0], top, area_core[2], area_core[3]),
            "west side channel": (area_core[0], area_core[1], west[0][0], top),
            "east side channel": (east[0][2], area_core[1], area_core[2], top),
        }
        for side, column in (("west", west), ("east", east)):
            for bank in range(len(column) // 2):
                lower, upper = column[2 * bank], column[2 * bank + 1]
                boxes[f"{side} bank channel {bank}"] = (lower[0], lower[3], lower[2], upper[1])
        return boxes

    def packer_fence_width():
        width = settings.get("packer_fence_width")
        return float(width) if width is not None and float(width) > 0 else None

    # The hit-stage fences stay in the layout. The intake and packer fences serve global
    # placement only, so they are drawn again here from the settings and the columns, as
    # the placement script draws them.
    def fence_boxes():
        design = regions_design
        area_core = design.core()
        west, _ = column_boxes()
        stage_width = round(float(setting(settings, "hit_stage_width")) * DBU)
        fences = {}
        for name in HIT_STAGES:
            boxes = design.regions.get(name, [])
            if len(boxes) != 1:
                raise ValueError(f"region {name} has {len(boxes)} boxes in {design.path}, not 1")
            fences[name] = boxes[0]
        bottom = fences["hit_stage1_q"][1]
        middle = (min(b[0] for b in west) + max(b[2] for b in west)) // 2
        fences["intake"] = (area_core[0] + stage_width, bottom, middle, area_core[3])
        width = packer_fence_width()
        if width is not None:
            east_end = area_core[2] - stage_width
            fences["packer"] = (east_end - round(width * DBU), bottom, east_end, area_core[3])
        return fences

    def densities(boxes):
        design = regions_design
        rows = design.row_boxes()
        hard = [b["rect"] for b in design.blockages if b["kind"] == "PLACEMENT" and b["density"] == 100.0]
        cells = [design.box(c) for c in design.components.values() if not c["master"].is_block and c["x"] is not None]
        unplaced = sum(1 for c in design.components.values() if c["x"] is None)
        if unplaced:
            raise ValueError(f"{unplaced} components unplaced in {design.path}")
        result = {}
        for name, box in boxes.items():
            capacity = 0
            for row in rows:
                piece = intersect(row, box)
                if piece:
                    capacity += overlap(piece, piece) - sum(overlap(piece, b) for b in hard)
            used = sum(overlap(cell, box) for cell in cells)
            result[name] = (used / capacity if capacity else float("inf"), used, capacity)
        return result

    def density_text(name, figures):
        density, used, capacity = figures
        return f"{name} {100 * density:.1f} % ({um(um(used)):.0f} of {um(um(capacity)):.0f} um2)"

    def check_regions():
        found = densities(region_boxes())
        over = [name for name, figures in found.items() if figures[0] > 1.0]
        measured = "; ".join(density_text(name, figures) for name, figures in found.items())
        return ("FAIL" if over else "REPORT"), measured, "report; fails only above 100 % of the row area"

    def check_hit_fences():
        area_core = regions_design.core()
        top = max(b[3] for column in column_boxes() for b in column)
        stage_width = round(float(setting(settings, "hit_stage_width")) * DBU)
        fences = fence_boxes()
        west, east = fences["hit_stage1_q"], fences["hit_stage2_q"]
        problems = []
        if west[0] != area_core[0] or west[2] - west[0] != stage_width:
            problems.append("hit_stage1_q off the west core edge or not hit_stage_width wide")
        if east[2] != area_core[2] or east[2] - east[0] != stage_width:
            problems.append("hit_stage2_q off the east core edge or not hit_stage_width wide")
        for name, box in (("hit_stage1_q", west), ("hit_stage2_q", east)):
            if box[3] != area_core[3] or box[1] <= top or box[1] != west[1]:
                problems.append(f"{name} not from one height above the columns to the core top")
        parts = [f"{name} x {um(box[0]):.2f} to {um(box[2]):.2f} um ({um(box[2] - box[0]):.2f} wide), "
                 f"y {um(box[1]):.2f} to {um(box[3]):.2f} um" for name, box in (("hit_stage1_q", west), ("hit_stage2_q", east))]
        measured = (f"{'; '.join(parts)}; {um(west[1] - top):.2f} um above the columns' top at {um(top):.2f} um, "
                    f"band {um(area_core[3] - top):.2f} um high")
        if problems:
            measured += "; " + "; ".join(problems)
        return (verdict(not problems), measured,
                f"hit_stage_width {um(stage_width):g} um from the settings, stage 1 at the west core edge and stage 2 at the "
                f"east one, both from above the columns' top to the core top")

    def check_fence_fill():
        found = densities({f"{name} fence": box for name, box in fence_boxes().items()})
        over = [name for name, figures in found.items()
                if figures[0] > (HIT_STAGE_FILL if name.startswith("hit_stage") else 1.0) + 1e-12]
        measured = "; ".join(density_text(name, figures) for name, figures in found.items())
        if over:
            measured += f"; over the limit: {', '.join(over)}"
        if packer_fence_width() is None:
            measured += f"; packer_fence_width not set for level {level}"
        return (verdict(not over), measured,
                f"each hit-stage fence <= {100 * HIT_STAGE_FILL:.0f} % of its row area, the other fences <= 100 %")

    def check_packer_fence():
        width = packer_fence_width()
        if width is None:
            return ("REPORT", f"packer_fence_width not set for level {level}, no packer fence",
                    "checked only where the level sets packer_fence_width")
        design = regions_design
        box = fence_boxes()["packer"]
        registers = [c for c in design.components.values() if re.search(PACKER_REGISTERS, c["plain"])]
        outside = [c["plain"] for c in registers if not inside(design.box(c), box)]
        measured = (f"{len(registers) - len(outside)} of {len(registers)} registers inside the fence at "
                    f"x {um(box[0]):.2f} to {um(box[2]):.2f} um ({width:g} wide), y {um(box[1]):.2f} to {um(box[3]):.2f} um")
        if outside:
            measured += f"; outside: {listing(outside, 3)}"
        ok = len(registers) == PACKER_REGISTER_COUNT and not outside
        return (verdict(ok), measured,
                f"all {PACKER_REGISTER_COUNT} pointer, fill, word and output registers of u_packer inside the fence, "
                f"packer_fence_width west of the east hit-stage fence")

    def check_hit_bus():
        design = regions_design
        fences = fence_boxes()
        band_bottom = region_boxes()["north band"][1]
        problems = []
        parts = []
        stages = {}
        for name, pattern in HIT_STAGES.items():
            registers = {c["plain"]: c for c in design.components.values()
                         if re.search(pattern, c["plain"]) and is_flop(c["master"])}
            stages[name] = registers
            points = [centre(design.box(c)) for c in registers.values()]
            outside = [n for n, c in registers.items() if not inside(design.box(c), fences[name])]
            if len(registers) != HIT_STAGE_REGISTERS:
                problems.append(f"{name} has {len(registers)} registers")
            if outside:
                problems.append(f"{name} registers outside its fence: {listing(outside, 3)}")
            if points:
                parts.append(f"{name} {len(registers) - len(outside)} of {len(registers)} in its fence, "
                             f"x {um(min(p[0] for p in points)):.2f} to {um(max(p[0] for p in points)):.2f} um, "
                             f"y {um(min(p[1] for p in points)):.2f} to {um(max(p[1] for p in points)):.2f} um")
        lengths = []
        repeaters = []
        for name, register in stages["hit_stage2_q"].items():
            path = []
            source, inverted = trace_back(design, design.net_of.get((register["name"], "D")), path)
            if source is None or source[0] not in stages["hit_stage1_q"] or source[1] != "Q" or inverted:
                problems.append(f"D of {name} not from a stage 1 register")
                continue
            chain = [register] + [design.components[inst] for inst in path] + [stages["hit_stage1_q"][source[0]]]
            points = [centre(design.box(c)) for c in chain]
            lengths.append(sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])))
            repeaters += [centre(design.box(design.components[inst])) for inst in path]
        south = sum(1 for point in repeaters if point[1] < band_bottom)
        parts.append(f"{len(lengths)} bits from stage 1 to stage 2 through {len(repeaters)} repeaters, "
                     f"{south} of them south of the band (y {um(band_bottom):.2f} um)")
        if lengths:
            parts.append(f"path per bit {um(min(lengths)):.0f} to {um(max(lengths)):.0f} um, "
                         f"mean {um(sum(lengths) / len(lengths)):.0f} um")
        measured = "; ".join(parts + problems[:3])
        return (("FAIL" if problems else "REPORT"), measured,
                f"report; fails only where a stage lacks its {HIT_STAGE_REGISTERS} registers, one stands outside its fence "
                f"or a bit of stage 2 is not driven by stage 1")

    def check_band():
        design = regions_design
        boxes = region_boxes()
        band = boxes["north band"]
        crossing = 0
        south_in = defaultdict(int)
        for net, terminals in design.nets.items():
            points = []
            for inst, pin in terminals:
                if inst == "PIN":
                    port = design.pins[pin]["ports"]
                    if port and port[0]["point"]:
                        points.append(port[0]["point"])
                    continue
                component = design.components[inst]
                box = design.box(component)
                points.append(((box[0] + box[2]) // 2, (box[1] + box[3]) // 2))
            north = [p for p in points if p[1] >= band[1]]
            south = [p for p in points if p[1] < band[1]]
            if north and south:
                crossing += 1
                x = min(south, key=lambda p: p[1])[0]
                middle = boxes["centre column"]
                south_in["west column" if x < middle[0] else "east column" if x >= middle[2] else "centre column"] += 1
        measured = (f"{crossing} nets with terminals both in the band and south of it "
                    f"(band y {um(band[1]):.2f} to {um(band[3]):.2f} um; southmost terminal in "
                    + ", ".join(f"{k} {v}" for k, v in sorted(south_in.items())) + ")")
        return "REPORT", measured, "report only, from cell and pin positions after global placement"

    report.add("settings", "floorplan settings against the targets", check_settings)
    report.add("outline", "rectangular outline", check_outline)
    report.add("utilization", "starting utilization at the floorplan", check_utilization)
    report.add("aspect-ratio", "core aspect ratio", check_aspect)
    report.add("macro-master", "macro count and master", check_macro_master)
    report.add("macro-columns", "macro columns", check_columns)
    report.add("macro-orientation", "macro orientation by bank", check_orientation)
    report.add("side-channels", "side channels outside the columns", check_side_channels)
    report.add("bank-channels", "bank channels between each bank's macros", check_bank_channels)
    report.add("read-data", "read-data registers under B_DOUT", check_read_registers)
    report.add("macro-halos", "row halos round the macros", check_halos)
    report.add("keep-outs", "placement blockages of the columns", check_keepouts)
    report.add("macro-grid", "macros on the manufacturing grid", check_grid)
    report.add("pins-placed", "signal ports on the edges", check_ports_known)
    report.add("pins-west", "west edge", check_edge("west", True))
    report.add("pins-east", "east edge", check_edge("east", True))
    report.add("pins-north", "north edge", check_edge("north", False))
    report.add("pins-south", "south edge", check_south)
    report.add("pin-layers", "pin layers", check_pin_layers)
    report.add("clock-pins", "clk_hr next to clk_lr", check_clock_pair)
    report.add("signal-layers", "signal routing layers", check_signal_layers)
    report.add("topmetal2", f"no shape on {FORBIDDEN_LAYER}", check_forbidden_layer)
    report.add("supply-pins", f"supply pins on {SUPPLY_LAYER}", check_supply_pins)
    report.add("scan-chains", "scan chain count", check_chain_count)
    report.add("scan-trees", "scan chains by clock tree", check_trees)
    report.add("scan-balance", "scan chain balance", check_balance)
    report.add("scan-ends", "scan chain ends", check_chain_ends)
    report.add("scan-membership", "scan flops in exactly one chain", check_membership)
    report.add("scan-master", f"every {SCAN_FLOP} in a chain", check_scan_master)
    report.add("scan-swap", "flops left without scan", check_unscanned)
    report.add("scan-ports", "scan ports and chain order connected", check_stitch)
    report.add("region-density", "cell area per region after global placement", check_regions)
    report.add("hit-bus-band", "nets crossing the hit-bus band", check_band)
    report.add("hit-fences", "hit-stage fences against the settings", check_hit_fences)
    report.add("fence-fill", "cell area per fence after global placement", check_fence_fill)
    report.add("packer-fence", "packer registers in their fence", check_packer_fence)
    report.add("hit-bus", "hit-stage registers and the bus across the band", check_hit_bus)

    failed = report.failed()
    passed = sum(1 for item in report.items if item[2] == "PASS")
    print(f"{len(report.items) - passed - len(failed)} items reported only")
    print(f"floorplan: {passed} passed, {len(failed)} failed")
    for number, key, *_ in failed:
        print(f"FAILED {number} {key}")
    return 1 if failed else 0


LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def layer_range(text):
    first, last = text.split("-")
    return LAYER_ORDER[LAYER_ORDER.index(first):LAYER_ORDER.index(last) + 1] + \
        [f"Via{n}" for n in range(1, LAYER_ORDER.index(last) + 1)]


def def_orient(orient):
    return {"N": "R0 (N)", "FS": "MX (FS)", "S": "R180 (S)", "FN": "MY (FN)"}.get(orient, orient)


def is_flop(master):
    return "CLK" in master.pins and ("Q" in master.pins or "Q_N" in master.pins) and "GCLK" not in master.pins


def is_scan(master):
    return "SCD" in master.pins and "SCE" in master.pins and "GCLK" not in master.pins


def read_chains(path):
    chains = {}
    current = None
    expected = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line:
                continue
            match = re.fullmatch(r"chain (\d+) (\d+)", line)
            if match:
                current = int(match.group(1))
                if current in chains:
                    raise ValueError(f"{path}:{number}: chain {current} twice")
                chains[current] = []
                expected[current] = int(match.group(2))
            elif current is None or " " in line:
                raise ValueError(f"{path}:{number}: unparsed line")
            else:
                chains[current].append(line)
    for chain, count in expected.items():
        if len(chains[chain]) != count:
            raise ValueError(f"{path}: chain {chain} lists {len(chains[chain])} flops, header says {count}")
    if not chains:
        raise ValueError(f"{path}: no chain")
    return chains


if __name__ == "__main__":
    sys.exit(main())
