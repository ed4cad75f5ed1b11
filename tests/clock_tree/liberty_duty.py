#!/usr/bin/env python3
"""Core-clock duty along the traced clock paths, recomputed from the kit's Liberty.

Usage: liberty_duty.py check TRACES
       liberty_duty.py table TRACES IDEAL_TREE NETLIST DRIVERS DOC TARGET
       liberty_duty.py bad TRACES WORK_DIR
"""
import bisect
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from level_settings import LevelError, level_lefs  # noqa: E402
from netlist import NetlistError, connectivity, pin_directions, read_netlist  # noqa: E402

MODES = [("hr", "clk_hr"), ("lr", "clk_lr"), ("shift", "clk_scan")]
CORNERS = ["slow", "fast"]
KINDS = [("ungated", "Ungated register"), ("engine", "Engine-gated register"),
         ("cone_entry", "Cone-entry-gated register"), ("result_queue", "Result-queue-gated register"),
         ("request_queue", "Request-queue-gated register"), ("gate_clock", "Clock pin of a register clock gate"),
         ("macro", "Macro read clock")]
LIBERTY_FILES = {"slow": "sg13g2_stdcell_slow_1p08V_125C.lib", "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib"}
IDEAL_LOADS = ["core_root_load_pf", "gate_root_load_pf"]

# The timer's d falls below the Liberty chain by the late derate of 5% on every
# delay, by the wires (slew lost along a net, and their own rise and fall delays)
# and because one traced load serves both edges: the timer gives a falling output
# the lower fall capacitance of its load pins and an effective load below the net's
# total on long nets. Per cell that stays within 2.3 ps, but it adds up along the
# tree. At the 42 sinks the gap reached 12.7 ps at the slow corner and 3.9 ps at
# the fast one on release 2.0's layout, and 10.3 ps and 4.0 ps on the first routed
# layout of revision D. The limits keep a margin of a quarter at slow and a half at
# fast. A cell of the wrong kind opens 20 ps and more, but the next size of the same
# cell can stay inside them.
TOLERANCE_NS = {"slow": 0.016, "fast": 0.006}


class DutyError(Exception):
    pass


# LIBERTY READER
TOKEN = re.compile(r'\\[ \t]*\r?\n|\s+|/\*.*?\*/|//[^\n]*|"((?:[^"\\]|\\.)*)"|([^\s(){}:;,"\\]+)|([(){}:;,])',
                   re.DOTALL)


class Group:
    __slots__ = ("kind", "args", "attributes", "complex", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            line = text.count("\n", 0, position) + 1
            raise DutyError(f"{path}:{line}: unreadable text '{text[position:position + 20]}'")
        string, word, mark = found.groups()
        if string is not None:
            tokens.append(("string", string, position))
        elif word is not None:
            tokens.append(("word", word, position))
        elif mark is not None:
            tokens.append(("mark", mark, position))
        position = found.end()
    return tokens


def parse_liberty(path):
    """The library group of a Liberty file, as nested groups."""
    if not os.path.isfile(path):
        raise DutyError(f"missing Liberty {path}")
    text = open(path).read()
    tokens = tokenize(text, path)
    root = Group("", [])
    stack = [root]
    position = 0

    def stop(message):
        offset = tokens[min(position, len(tokens) - 1)][2] if tokens else 0
        raise DutyError(f"{path}:{text.count(chr(10), 0, offset) + 1}: {message}")

    def take():
        nonlocal position
        if position >= len(tokens):
            stop("the file ends inside a statement")
        position += 1
        return tokens[position - 1]

    def values(end, where):
        found = []
        while True:
            kind, value, _ = take()
            if (kind, value) == ("mark", end):
                return found
            if kind == "mark" and value != ",":
                stop(f"'{value}' in {where}")
            if kind != "mark":
                found.append(value)

    while position < len(tokens):
        kind, value, _ = take()
        if (kind, value) == ("mark", "}"):
            if len(stack) == 1:
                stop("a closing brace without a group")
            stack.pop()
            continue
        if (kind, value) == ("mark", ";"):
            continue
        if kind != "word":
            stop(f"a statement starts with '{value}'")
        name = value
        kind, value, _ = take()
        if (kind, value) == ("mark", ":"):
            stack[-1].attributes[name] = " ".join(values(";", f"the value of {name}"))
        elif (kind, value) == ("mark", "("):
            args = values(")", f"the arguments of {name}")
            if position < len(tokens) and tokens[position][:2] == ("mark", "{"):
                position += 1
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                stack[-1].complex.setdefault(name, []).append(args)
        else:
            stop(f"'{value}' after {name}")
    if len(stack) != 1:
        raise DutyError(f"{path}: the file ends inside group {stack[-1].kind}")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise DutyError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text, where):
    try:
        return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]
    except ValueError:
        raise DutyError(f"{where}: numbers expected in '{text[:40]}'")


# NLDM TABLES
def bracket(axis, value):
    """Indices of the two points around value and its fraction between them, beyond the ends too."""
    if len(axis) == 1:
        return 0, 0, 0.0
    low = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])


class Table:
    """Values over input slew and load, read linearly between points and past the last two."""

    def __init__(self, slews, loads, values):
        self.slews = slews
        self.loads = loads
        self.values = values

    def __call__(self, slew, load):
        first, second, across = bracket(self.slews, slew)
        left, right, along = bracket(self.loads, load)
        near = self.values[first][left] + along * (self.values[first][right] - self.values[first][left])
        far = self.values[second][left] + along * (self.values[second][right] - self.values[second][left])
        return near + across * (far - near)


class Step:
    __slots__ = ("rise", "fall", "slew_rise", "slew_fall", "asymmetry")

    def __init__(self, rise, fall, slew_rise, slew_fall):
        self.rise = rise
        self.fall = fall
        self.slew_rise = slew_rise
        self.slew_fall = slew_fall
        self.asymmetry = fall - rise


class Arc:
    def __init__(self, inverting, tables):
        self.inverting = inverting
        self.tables = tables

    def evaluate(self, slew_rise_in, slew_fall_in, load, fall_load=None):
        """Delays and slews of both output edges, each from the input edge that causes it. The falling
        output sees fall_load where it is given."""
        rise_from, fall_from = (slew_fall_in, slew_rise_in) if self.inverting else (slew_rise_in, slew_fall_in)
        fall_load = load if fall_load is None else fall_load
        return Step(self.tables["cell_rise"](rise_from, load), self.tables["cell_fall"](fall_from, fall_load),
                    self.tables["rise_transition"](rise_from, load),
                    self.tables["fall_transition"](fall_from, fall_load))


TIME_UNITS = {"ps": 0.001, "ns": 1.0, "us": 1000.0}
LOAD_UNITS = {"ff": 0.001, "pf": 1.0}


class Library:
    def __init__(self, path):
        self.path = path
        library = parse_liberty(path)
        found = re.fullmatch(r"(\d+(?:\.\d*)?)\s*(ps|ns|us)", library.attributes.get("time_unit", "").lower())
        load_unit = library.complex.get("capacitive_load_unit", [[]])[0]
        if not found or len(load_unit) != 2 or load_unit[1].lower() not in LOAD_UNITS:
            raise DutyError(f"{path}: no time unit or no capacitive load unit")
        self.time_scale = float(found.group(1)) * TIME_UNITS[found.group(2)]
        self.load_scale = float(load_unit[0]) * LOAD_UNITS[load_unit[1].lower()]
        self.templates = {group.args[0]: group for group in library.children("lu_table_template") if group.args}
        self.cells = {group.args[0]: group for group in library.children("cell") if group.args}
        if len(self.cells) < 10:
            raise DutyError(f"{path} holds almost no cells")
        self.arcs = {}

    def cell(self, name):
        if name not in self.cells:
            raise DutyError(f"cell {name} is not in {os.path.basename(self.path)}")
        return self.cells[name]

    def pin(self, cell, name):
        for group in self.cell(cell).children("pin"):
            if name in group.args:
                return group
        raise DutyError(f"cell {cell} has no pin {name} in {os.path.basename(self.path)}")

    def capacitance(self, cell, pin):
        """Input capacitance in pF to a rising and to a falling edge as the late analysis takes it, the
        top of the range where the Liberty gives one."""
        group = self.pin(cell, pin)
        values = []
        for edge in ("rise", "fall"):
            for source in (group.complex.get(f"{edge}_capacitance_range", [[]])[0][-1:],
                           [group.attributes.get(f"{edge}_capacitance")], [group.attributes.get("capacitance")]):
                if source and source[0] is not None:
                    values.append(float(source[0]) * self.load_scale)
                    break
            else:
                raise DutyError(f"no capacitance on {cell}/{pin} in {os.path.basename(self.path)}")
        return values

    def is_gate_clock(self, cell, pin):
        """A pin that clocks an integrated clock gate."""
        return ("clock_gating_integrated_cell" in self.cell(cell).attributes
                and self.pin(cell, pin).attributes.get("clock_gate_clock_pin") == "true")

    def table(self, group, where):
        template = self.templates.get(group.args[0]) if group.args else None
        variables = [template.attributes.get(f"variable_{index}") for index in (1, 2)] if template else [None, None]
        axes = []
        for index in (1, 2):
            source = group if f"index_{index}" in group.complex else template
            entry = source.complex.get(f"index_{index}") if source else None
            axes.append(numbers(entry[0][0], where) if entry else [0.0])
        rows = [numbers(row, where) for row in group.complex.get("values", [[]])[0]]
        if not rows or any(len(row) != len(axes[1]) for row in rows) or len(rows) != len(axes[0]):
            raise DutyError(f"{where}: table {group.kind} does not match its indices")
        if variables[0] == "total_output_net_capacitance":
            axes.reverse()
            variables.reverse()
            rows = [list(column) for column in zip(*rows)]
        if variables[0] not in ("input_net_transition", None) or \
                variables[1] not in ("total_output_net_capacitance", None):
            raise DutyError(f"{where}: table {group.kind} over {variables}")
        return Table([value * self.time_scale for value in axes[0]], [value * self.load_scale for value in axes[1]],
                     [[value * self.time_scale for value in row] for row in rows])

    def arc(self, cell, from_pin, to_pin):
        key = (cell, from_pin, to_pin)
        if key not in self.arcs:
            self.arcs[key] = self.find_arc(cell, from_pin, to_pin)
        return self.arcs[key]

    def find_arc(self, cell, from_pin, to_pin):
        where = f"{os.path.basename(self.path)} {cell} {from_pin}->{to_pin}"
        self.pin(cell, from_pin)
        timings = [timing for timing in self.pin(cell, to_pin).children("timing")
                   if from_pin in timing.attributes.get("related_pin", "").split()
                   and timing.attributes.get("timing_type", "combinational") == "combinational"]
        senses = {timing.attributes.get("timing_sense") for timing in timings}
        if not timings:
            raise DutyError(f"{where}: no delay arc")
        if len(senses) != 1 or senses & {None, "non_unate"}:
            raise DutyError(f"{where}: arc is {' and '.join(sorted(str(sense) for sense in senses))}, "
                            "not one unate sense")
        tables = {}
        for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            found = [self.table(group, where) for timing in timings for group in timing.children(name)]
            if not found:
                raise DutyError(f"{where}: no {name} table")
            # Conditional arcs of one pin pair: the late analysis takes the largest.
            tables[name] = found[0] if len(found) == 1 else \
                (lambda slew, load, found=found: max(table(slew, load) for table in found))
        return Arc(senses == {"negative_unate"}, tables)


def kit_library(corner):
    folder = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib")
    return Library(os.path.join(folder, LIBERTY_FILES[corner]))


# STAGE TRACES
class Stage:
    __slots__ = ("index", "instance", "cell", "from_pin", "to_pin", "slew_rise", "slew_fall", "load", "d_in",
                 "d_out")


class Trace:
    def __init__(self, kind, sink):
        self.kind = kind
        self.sink = sink
        self.stages = []
        self.d = None


def read_traces(folder, mode, corner):
    """{kind: Trace} of one session, and the faults found in its file."""
    path = os.path.join(folder, f"{mode}_{corner}.stages")
    if not os.path.isfile(path):
        return {}, [f"{mode} {corner}: no stage trace {path}"]
    lines = [line.split() for line in open(path).read().splitlines() if line.strip()]
    if not lines or lines[-1] != ["end"]:
        return {}, [f"{mode} {corner}: {path} is cut short, no 'end' at its close"]
    traces = {}
    faults = []
    kinds = dict(KINDS)
    broken = set()
    for number, fields in enumerate(lines[:-1], 1):
        where = f"{path}:{number}"
        # Only the first fault of a sink's trace is told, and the sink is left out.
        if len(fields) > 1 and fields[1] in broken:
            continue
        try:
            if fields[0] == "stage" and len(fields) == 13 and fields[1] in kinds:
                trace = traces.setdefault(fields[1], Trace(fields[1], fields[2]))
                if trace.d is not None or trace.sink != fields[2]:
                    raise ValueError("a stage of another sink or after its sink")
                stage = Stage()
                stage.index = int(fields[3])
                stage.instance, stage.cell, stage.from_pin, stage.to_pin = fields[4:8]
                stage.slew_rise, stage.slew_fall, stage.load, stage.d_in, stage.d_out = map(float, fields[8:13])
                if stage.index != len(trace.stages) + 1:
                    raise ValueError(f"stage {stage.index} where {len(trace.stages) + 1} is due")
                trace.stages.append(stage)
            elif fields[0] == "sink" and len(fields) == 4 and fields[1] in kinds:
                trace = traces.setdefault(fields[1], Trace(fields[1], fields[2]))
                if trace.d is not None or trace.sink != fields[2] or not trace.stages:
                    raise ValueError("a sink without its own stages, or twice")
                trace.d = float(fields[3])
            else:
                raise ValueError("unparsed line")
        except ValueError as error:
            faults.append(f"{mode} {corner}: {where}: {error}: {' '.join(fields)[:120]}")
            if len(fields) > 1 and fields[1] in kinds:
                broken.add(fields[1])
    for kind in broken:
        traces.pop(kind, None)
    for kind, _ in KINDS:
        if kind in broken:
            continue
        if kind not in traces or traces[kind].d is None:
            faults.append(f"{mode} {corner}: no traced {kind} sink in {path}")
            traces.pop(kind, None)
    return traces, faults


# LIBERTY CHAIN
class Row:
    __slots__ = ("stage", "arc", "step", "d", "timer_asymmetry")


def liberty_chain(library, trace):
    """The stages with the Liberty's a and d, from d = 0 at the port."""
    rows = []
    d = 0.0
    for stage in trace.stages:
        row = Row()
        row.stage = stage
        row.arc = library.arc(stage.cell, stage.from_pin, stage.to_pin)
        row.step = row.arc.evaluate(stage.slew_rise, stage.slew_fall, stage.load)
        sign = -1.0 if row.arc.inverting else 1.0
        d = sign * d + row.step.asymmetry
        row.d = d
        # The timer's own a: its d after the cell less what the cell passes on.
        row.timer_asymmetry = stage.d_out - sign * stage.d_in
        rows.append(row)
    return rows, d


def gap_shares(rows, sink_d):
    """The timer's difference from the Liberty at the sink, split into what the wires and the cells add."""
    wires = cells = 0.0
    before = 0.0
    for row in rows:
        sign = -1.0 if row.arc.inverting else 1.0
        wires = sign * (wires + row.stage.d_in - before)
        cells = sign * cells + row.timer_asymmetry - row.step.asymmetry
        before = row.stage.d_out
    return wires + sink_d - before, cells


def ps(value, width=7):
    return f"{value * 1000:{width}.1f}"


def check(folder):
    libraries = {}
    faults = []
    passed = failed = 0
    results = []
    cell_gaps = []
    for corner in CORNERS:
        try:
            libraries[corner] = kit_library(corner)
        except DutyError as error:
            faults.append(str(error))
    print("a timer is the timer's d after a cell less its d before, or plus it where the cell inverts.")
    print()
    for mode, clock in MODES:
        for corner in CORNERS:
            traces, found = read_traces(folder, mode, corner)
            faults.extend(found)
            if corner not in libraries:
                continue
            for kind, _ in KINDS:
                if kind not in traces:
                    continue
                trace = traces[kind]
                label = f"{mode} {corner} {kind}"
                print(f"{label}: {clock} to {trace.sink}")
                print(f"  {'#':>2} {'instance':<48} {'cell':<22} {'load fF':>7} {'slew in r/f ps':>15} "
                      f"{'slew out r/f ps':>16} {'a timer':>7} {'a lib':>7} {'d timer':>7} {'d lib':>7}")
                try:
                    rows, d = liberty_chain(libraries[corner], trace)
                except DutyError as error:
                    faults.append(f"{label}: {error}")
                    print(f"  not evaluated: {error}")
                    continue
                for row in rows:
                    stage = row.stage
                    cell_gaps.append((abs(row.timer_asymmetry - row.step.asymmetry), corner, label, stage.instance))
                    print(f"  {stage.index:>2} {stage.instance:<48} {stage.cell:<22} {stage.load * 1000:7.1f} "
                          f"{ps(stage.slew_rise, 0) + '/' + ps(stage.slew_fall, 0):>15} "
                          f"{ps(row.step.slew_rise, 0) + '/' + ps(row.step.slew_fall, 0):>16} "
                          f"{ps(row.timer_asymmetry)} {ps(row.step.asymmetry)} {ps(stage.d_out)} {ps(row.d)}")
                gap = trace.d - d
                wires, cells = gap_shares(rows, trace.d)
                results.append((label, trace.d, d, gap, wires, cells))
                limit = TOLERANCE_NS[corner]
                verdict = "PASS" if abs(gap) <= limit else "FAIL"
                print(f"  sink: d timer {ps(trace.d, 0)} ps, d Liberty {ps(d, 0)} ps, gap {ps(gap, 0)} ps "
                      f"(wires {ps(wires, 0)}, cells {ps(cells, 0)}), limit {ps(limit, 0)} ps")
                print(f"{verdict} duty_gap_{mode}_{corner}_{kind}_ps {ps(gap, 0)} at {trace.sink}")
                if verdict == "PASS":
                    passed += 1
                else:
                    failed += 1
                print()

    print("Timer against Liberty at the worst sink of each kind (ps), limits "
          + ", ".join(f"{ps(limit, 0)} ps {corner}" for corner, limit in TOLERANCE_NS.items()))
    print(f"{'session and kind':<28} {'d timer':>8} {'d lib':>8} {'gap':>8} {'wires':>8} {'cells':>8}")
    for label, timer, liberty, gap, wires, cells in results:
        print(f"{label:<28} {ps(timer, 8)} {ps(liberty, 8)} {ps(gap, 8)} {ps(wires, 8)} {ps(cells, 8)}")
    if results:
        largest = max(results, key=lambda result: abs(result[3]))
        print(f"largest gap {ps(largest[3], 0)} ps at {largest[0]}")
    for corner in CORNERS:
        spread = [cell for cell in cell_gaps if cell[1] == corner]
        if spread:
            size, _, label, instance = max(spread)
            print(f"largest difference of a at one cell, {corner}: {ps(size, 0)} ps at {instance} ({label})")
    for fault in faults:
        print(f"FAIL {fault}")
    failed += len(faults)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


# SYNTHESIZED RUN
def read_ideal_tree(path):
    if not os.path.isfile(path):
        raise DutyError(f"missing ideal tree figures {path}")
    figures = {}
    for line in open(path):
        if re.match(r"\s*(#|$)", line):
            continue
        found = re.fullmatch(r"(\w+)\s+([0-9]+\.[0-9]+)\s*", line)
        if not found:
            raise DutyError(f"{path}: unparsed line '{line.strip()}'")
        figures[found.group(1)] = float(found.group(2))
    for name in IDEAL_LOADS + ["leaf_rise_slew_ns", "leaf_fall_slew_ns"]:
        if name not in figures:
            raise DutyError(f"{path}: no {name}")
    return figures


def read_port_drivers(path):
    """{port: (cell, pin)} from the set_driving_cell lines of the synthesized run's script."""
    drivers = {}
    if not os.path.isfile(path):
        raise DutyError(f"missing {path}")
    for found in re.finditer(r"set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[get_ports\s+\{([^}]*)\}\]",
                             open(path).read()):
        for port in found.group(3).split():
            drivers[port] = (found.group(1), found.group(2))
    return drivers


class Netlist:
    def __init__(self, path, library):
        try:
            ports, self.instances = read_netlist(path)
            self.drivers, self.loads = connectivity(ports, self.instances, pin_directions(level_lefs()))
        except (NetlistError, LevelError) as error:
            raise DutyError(str(error))
        self.library = library

    def net(self, instance, pin):
        cell, pins = self.instances[instance]
        if pin not in pins:
            raise DutyError(f"{instance} ({cell}) has no {pin} connected in the synthesized netlist")
        return pins[pin]

    def pin_load(self, net):
        """The pins' capacitance on a net to a rising and to a falling edge, through assignments."""
        rise = fall = 0.0
        for instance, pin in self.loads.get(net, []):
            if instance == "PORT":
                raise DutyError(f"net {net} of the clock path leaves the block at a port")
            cell, pins = self.instances[instance]
            pin_rise, pin_fall = self.pin_load(pins["X"]) if cell == "assign" else self.library.capacitance(cell, pin)
            rise += pin_rise
            fall += pin_fall
        return rise, fall


class SynthesisRow:
    __slots__ = ("stage", "cell", "load", "ideal", "slew_rise", "slew_fall", "d")


def synthesized_chain(netlist, trace, ideal, port_drivers, clock):
    """The traced path as the synthesized run times it: tree cells left out, tree nets cut. None where
    the sink is a cell that layout added, such as a spare register."""
    library = netlist.library
    if trace.sink.rpartition("/")[0] not in netlist.instances:
        return None
    kept = [stage for stage in trace.stages if stage.instance in netlist.instances]
    if not kept:
        raise DutyError(f"no stage to {trace.sink} is in the synthesized netlist")
    rows = []
    for position, stage in enumerate(kept):
        row = SynthesisRow()
        row.stage = stage
        row.cell = netlist.instances[stage.instance][0]
        row.ideal = None
        rows.append(row)
        net = netlist.net(stage.instance, stage.from_pin)
        if position and netlist.net(kept[position - 1].instance, kept[position - 1].to_pin) != net:
            raise DutyError(f"{kept[position - 1].instance} does not drive {stage.instance} in the synthesized netlist")
        if position == 0 and netlist.drivers.get(net) != ("PORT", clock):
            raise DutyError(f"{stage.instance}/{stage.from_pin} is not on port {clock} in the synthesized netlist")

    sink, _, sink_pin = trace.sink.rpartition("/")
    if netlist.net(sink, sink_pin) != netlist.net(kept[-1].instance, kept[-1].to_pin):
        raise DutyError(f"{kept[-1].instance} does not drive {trace.sink} in the synthesized netlist")

    # Ideal nets feed the sink and the clock pin of every gate behind the first cell.
    cuts = [position for position in range(1, len(rows))
            if library.is_gate_clock(rows[position].cell, rows[position].stage.from_pin)]
    cuts = [position - 1 for position in cuts] + [len(rows) - 1]
    if len(cuts) > len(IDEAL_LOADS):
        raise DutyError(f"{len(cuts)} tree nets on the path to {trace.sink}")
    for name, position in zip(IDEAL_LOADS, cuts):
        rows[position].ideal = name

    if clock not in port_drivers:
        raise DutyError(f"no driving cell for port {clock}")
    driver_cell, driver_pin = port_drivers[clock]
    driver_inputs = [group.args[0] for group in library.cell(driver_cell).children("pin")
                     if group.attributes.get("direction") == "input"]
    if len(driver_inputs) != 1:
        raise DutyError(f"driving cell {driver_cell} has {len(driver_inputs)} inputs")
    port_step = library.arc(driver_cell, driver_inputs[0], driver_pin).evaluate(
        0.0, 0.0, *netlist.pin_load(netlist.net(kept[0].instance, kept[0].from_pin)))
    slew_rise, slew_fall = port_step.slew_rise, port_step.slew_fall
    d = 0.0
    for position, row in enumerate(rows):
        if position - 1 in cuts:
            slew_rise, slew_fall = ideal["leaf_rise_slew_ns"], ideal["leaf_fall_slew_ns"]
        row.slew_rise, row.slew_fall = slew_rise, slew_fall
        out = netlist.net(row.stage.instance, row.stage.to_pin)
        loads = [ideal[row.ideal]] * 2 if row.ideal else netlist.pin_load(out)
        row.load = max(loads)
        arc = library.arc(row.cell, row.stage.from_pin, row.stage.to_pin)
        step = arc.evaluate(slew_rise, slew_fall, *loads)
        d = (-d if arc.inverting else d) + step.asymmetry
        row.d = d
        slew_rise, slew_fall = step.slew_rise, step.slew_fall
    return rows, d


# DUTY TABLE
def rst_table(title, headers, rows):
    """A simple reStructuredText table under a title; the first column left aligned, the rest right."""
    widths = [max(len(row[index]) for row in [headers] + rows) for index in range(len(headers))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        return ("   " + "  ".join(f"{value:<{width}}" if index == 0 else f"{value:>{width}}"
                                  for index, (value, width) in enumerate(zip(row, widths)))).rstrip()

    return [f".. table:: {title}", "", rule, line(headers), rule] + [line(row) for row in rows] + [rule, ""]


def figure(value):
    return "" if value is None else f"{value * 1000:.1f}"


def trace_sources(folder):
    """The layout and the parasitics that the phase check traced, from its session records."""
    layouts = set()
    parasitics = []
    for mode, _ in MODES:
        for corner in CORNERS:
            path = os.path.join(folder, f"{mode}_{corner}.phases")
            if not os.path.isfile(path):
                continue
            for line in open(path):
                fields = line.split()
                if len(fields) == 2 and fields[0] == "def":
                    layouts.add(fields[1])
                elif len(fields) == 2 and fields[0] == "parasitics" and fields[1] not in parasitics:
                    parasitics.append(fields[1])
    if len(layouts) != 1:
        raise DutyError(f"the session records in {folder} name {len(layouts)} layouts")
    return layouts.pop(), parasitics


def common_prefix(paths):
    length = 0
    while all(len(path) > length for path in paths) and len({path[length] for path in paths}) == 1:
        length += 1
    return length


def kind_rows(chain, skip):
    """The slow path's cells, then those of the fast path where it leaves the slow one."""
    slow_rows, fast_rows = chain["slow"][0], chain["fast"][0]
    synthesized = {row.stage.instance: row for row in chain["synthesis"][0]} if chain["synthesis"] else {}
    shared = common_prefix([[row.stage.instance for row in slow_rows], [row.stage.instance for row in fast_rows]])
    listed = [(row, fast_rows[index] if index < shared else None) for index, row in enumerate(slow_rows)]
    listed += [(None, row) for row in fast_rows[shared:]]
    rows = []
    for slow_row, fast_row in listed[skip:]:
        stage = (slow_row or fast_row).stage
        cell = stage.cell.replace("sg13g2_", "")
        synthesis = synthesized.get(stage.instance) if slow_row else None
        if synthesis and synthesis.cell != stage.cell:
            cell += f" ({synthesis.cell.replace('sg13g2_', '')})"
        corner = "" if slow_row and fast_row else (" (slow)" if slow_row else " (fast)")
        synthesis_load = ""
        if synthesis:
            synthesis_load = figure(synthesis.load) + ("*" if synthesis.ideal else "")
        rows.append([stage.instance + corner, cell, f"{stage.load * 1000:.1f}",
                     f"{stage.slew_rise * 1000:.1f}/{stage.slew_fall * 1000:.1f}",
                     figure(slow_row.d if slow_row else None), figure(fast_row.d if fast_row else None),
                     synthesis_load, figure(synthesis.d if synthesis else None)])
    return rows


def duty_table(folder, ideal_path, netlist_path, drivers_path, doc_path, target):
    layout, parasitics = trace_sources(folder)
    libraries = {corner: kit_library(corner) for corner in CORNERS}
    ideal = read_ideal_tree(ideal_path)
    port_drivers = read_port_drivers(drivers_path)
    netlist = Netlist(netlist_path, libraries["slow"])
    traces = {}
    for mode, _ in MODES:
        for corner in CORNERS:
            traces[mode, corner], faults = read_traces(folder, mode, corner)
            if faults:
                raise DutyError("; ".join(faults))

    # INTRODUCTION
    source = f"the layout {layout}" + (f" with {' and '.join(parasitics)}" if parasitics else "")
    text = [f".. Generated by make {target} from the phase check's stage traces of {source}, do not edit.",
            f"   The synthesized run's columns are taken on {netlist_path}.", "",
            "Clock duty by stage", "-------------------", ""]
    text += [
        "We write the high phase of the core clock at a pin as half the period plus d. The clock port has",
        "d = 0, and every cell on the way adds its asymmetry a, the output fall delay less the output rise",
        "delay, each taken from the input edge that causes it. A non-inverting cell passes d on, while an",
        "inverting cell swaps the phases, so that d becomes a - d behind it. In hr a phase of 3.6 ns leaves",
        "d a range of 36 ps either way, and the design bar of 3.615 ns a range of 21 ps.",
        "",
        "The phase check traces, in each mode and at each corner, the pin with the largest \\|d\\| of every",
        "kind of sink, cell by cell from the clock port. The tables recompute a for every cell from the",
        "kit's Liberty at the cell's traced load and input slews, and carry d along the path. The Liberty",
        "chain has neither the late derate of 5% nor the wires, both of which are in the timer's d, given in",
        "the last row of each table. ``make check-duty`` compares the two at every sink.",
        "",
        "Loads are total net capacitance, and slews are the input slews of the rising and the falling edge,",
        "both as traced at the slow corner, or at the fast one for a cell on the fast path only. A cell that",
        "lies on the path of one corner only is marked with that corner. All figures are in ps unless a",
        "column gives another unit.",
        "",
    ]

    # SYNTHESIZED RUN
    text += ["Synthesized netlist", "~~~~~~~~~~~~~~~~~~~", ""]
    text += [
        "Requirement 8 is first simulated on the synthesized netlist, before a tree exists. The core tree's",
        "root and the root of every gated tree then drive a fixed load, each clock pin on such a net gets a",
        "fixed slew, and every other net carries only its pins' capacitance. The last two columns of each",
        "table repeat the chain under these conditions at the slow corner, with the tree's cells left out,",
        "and end with its d at the sink. A load marked with a star is that of a tree root.",
        "",
    ]
    text += rst_table("Conditions of the synthesized run", ["Condition", "Value"], [
        ["Load on the core tree's root (fF)", figure(ideal["core_root_load_pf"])],
        ["Load on a gated tree's root (fF)", figure(ideal["gate_root_load_pf"])],
        ["Slew at a clock pin on a root's net, rise/fall",
         f"{figure(ideal['leaf_rise_slew_ns'])}/{figure(ideal['leaf_fall_slew_ns'])}"],
    ])

    # CLOCKS
    headers = ["Cell", "Type", "Load fF", "Slew", "d slow", "d fast", "Synth. load fF", "Synth. d"]
    for mode, clock in MODES:
        chains = {}
        for kind, _ in KINDS:
            chains[kind] = {corner: liberty_chain(libraries[corner], traces[mode, corner][kind]) for corner in CORNERS}
            chains[kind]["synthesis"] = synthesized_chain(netlist, traces[mode, "slow"][kind], ideal,
                                                          port_drivers, clock)
        shared = common_prefix([[row.stage.instance for row in chains[kind][corner][0]]
                                for kind, _ in KINDS for corner in CORNERS])
        text += [clock, "~" * len(clock), ""]
        text += [f"Every traced path of {clock} starts with the same {shared} cells.", ""]
        first = next((chain for chain in chains.values() if chain["synthesis"]), chains[KINDS[0][0]])
        text += rst_table(f"{clock}, cells of every path", headers, kind_rows(first, 0)[:shared])
        for kind, title in KINDS:
            slow, fast = traces[mode, "slow"][kind], traces[mode, "fast"][kind]
            if slow.sink == fast.sink:
                line = f"{title}, worst pin ``{slow.sink}`` at both corners."
            else:
                line = f"{title}, worst pin ``{slow.sink}`` at the slow corner and ``{fast.sink}`` at the fast corner."
            synthesis = chains[kind]["synthesis"]
            if synthesis is None:
                line += " The synthesized netlist has no such pin, since layout adds its cell."
            text += [line, ""]
            rows = kind_rows(chains[kind], shared)
            rows.append(["Timer at the sink", "", "", "", figure(slow.d), figure(fast.d), "",
                         figure(synthesis[1] if synthesis else None)])
            text += rst_table(f"{clock}, {title[0].lower() + title[1:]}", headers, rows)

    with open(doc_path, "w") as stream:
        stream.write("\n".join(text).rstrip() + "\n")
    print(f"duty table: wrote {doc_path} from {layout}, {len(MODES)} clocks, {len(KINDS)} kinds of sink")


# BAD CASES
def swap_cell(folder, bad_folder):
    """A copy of the traces where one cell of hr slow's ungated path is swapped for another of the
    same function and pins: the swap that opens the smallest gap of at least 1.5 times the limit."""
    library = kit_library("slow")
    traces, faults = read_traces(folder, "hr", "slow")
    if faults:
        raise DutyError("; ".join(faults))

    def function(cell, pin):
        return library.pin(cell, pin).attributes.get("function"), \
            sorted(group.args[0] for group in library.cell(cell).children("pin"))

    trace = traces["ungated"]
    best = None
    for stage in trace.stages:
        original = stage.cell
        for name in library.cells:
            try:
                if name == original or function(name, stage.to_pin) != function(original, stage.to_pin):
                    continue
                stage.cell = name
                change = abs(trace.d - liberty_chain(library, trace)[1])
            except DutyError:
                continue
            finally:
                stage.cell = original
            if change >= 1.5 * TOLERANCE_NS["slow"] and (best is None or change < best[0]):
                best = (change, stage, name)
    if best is None:
        raise DutyError("no cell on the ungated path of hr slow can be swapped for a large enough gap")
    change, stage, name = best
    copy_traces(folder, bad_folder)
    path = os.path.join(bad_folder, "hr_slow.stages")
    lines = [line.split() for line in open(path).read().splitlines()]
    for fields in lines:
        if fields[:2] == ["stage", "ungated"] and fields[4] == stage.instance:
            fields[5] = name
    open(path, "w").write("\n".join(" ".join(fields) for fields in lines) + "\n")
    print(f"bad traces: in hr slow, {stage.instance} on the ungated path is a {name} instead of a "
          f"{stage.cell}, which opens a gap of {change * 1000:.1f} ps at the sink")
    return "FAIL duty_gap_hr_slow_ungated_ps "


def cut_short(folder, bad_folder):
    """A copy of the traces where lr fast's file stops before its last sink and its end."""
    copy_traces(folder, bad_folder)
    path = os.path.join(bad_folder, "lr_fast.stages")
    lines = open(path).read().splitlines()
    open(path, "w").write("\n".join(lines[:-2]) + "\n")
    print(f"bad traces: {path} loses its last two lines")
    return "FAIL lr fast: "


def copy_traces(folder, bad_folder):
    if os.path.isdir(bad_folder):
        shutil.rmtree(bad_folder)
    os.makedirs(bad_folder)
    for mode, _ in MODES:
        for corner in CORNERS:
            path = os.path.join(folder, f"{mode}_{corner}.stages")
            if not os.path.isfile(path):
                raise DutyError(f"no stage trace {path}")
            shutil.copy(path, bad_folder)


def checked(folder, report):
    """The check's exit status on a folder of traces, and its failures, with its report in a file."""
    with open(report, "w") as stream:
        saved, sys.stdout = sys.stdout, stream
        try:
            status = check(folder)
        finally:
            sys.stdout = saved
    return status, [line.rstrip() for line in open(report) if line.startswith("FAIL ")]


def bad_cases(folder, work):
    """Passes when the check fails on each spoilt copy of the traces, and there only. The
    failures of the traces as they stand may repeat."""
    passed = failed = 0
    os.makedirs(work, exist_ok=True)
    _, own = checked(folder, os.path.join(work, "own.rpt"))
    for line in own:
        print(f"  own: {line}")
    for spoil in (swap_cell, cut_short):
        bad_folder = os.path.join(work, spoil.__name__)
        try:
            expected = spoil(folder, bad_folder)
        except DutyError as error:
            print(f"FAIL {spoil.__name__}: no bad traces, {error}")
            failed += 1
            continue
        report = os.path.join(work, f"{spoil.__name__}.rpt")
        status, failures = checked(bad_folder, report)
        new = [line for line in failures if line not in own]
        for line in new:
            print(f"  {line}")
        if status == 1 and new and all(line.startswith(expected) for line in new):
            print(f"PASS {spoil.__name__}: the check fails there and nowhere else, see {report}")
            passed += 1
        else:
            print(f"FAIL {spoil.__name__}: the check exits {status} with {len(new)} new failures, "
                  f"expected only '{expected.strip()}', see {report}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    arguments = sys.argv[1:]
    try:
        if arguments[:1] == ["check"] and len(arguments) == 2:
            return check(arguments[1])
        if arguments[:1] == ["table"] and len(arguments) == 7:
            duty_table(*arguments[1:])
            return 0
        if arguments[:1] == ["bad"] and len(arguments) == 3:
            return bad_cases(*arguments[1:])
    except DutyError as error:
        print(f"duty: FAIL, {error}")
        return 1
    print(__doc__.strip().split("\n\n")[1])
    return 2


if __name__ == "__main__":
    sys.exit(main())
