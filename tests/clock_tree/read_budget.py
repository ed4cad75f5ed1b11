#!/usr/bin/env python3
import math
import os
import re
import sys
import tempfile

from liberty_duty import DutyError, Table, numbers, parse_liberty

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
FLOP = "sg13g2_sdfrbpq_1"
MACRO_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
CELL_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
LEAD_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "clock", "read_lead.txt")

# BUDGET TERMS
PERIOD_NS = 7.272
SETUP_UNCERTAINTY_NS = 0.2
HOLD_UNCERTAINTY_NS = 0.05
LATE = 1.05
EARLY = 0.95
CLOCK_SLEWS_NS = (0.01, 0.05, 0.1)
LOADS_FF = (5.0, 20.0, 64.0)
INPUT_SLEWS_NS = (0.05, 0.1, 0.2, 0.35)
MACRO_SIDE_NS = (0.2, 0.5, 1.0, 1.5)


# LIBERTY
def closed_text(path):
    """The macro Liberty with bus ranges quoted and the semicolons it leaves off restored."""
    if not os.path.isfile(path):
        raise DutyError(f"missing Liberty {path}")
    lines = []
    for line in open(path).read().splitlines():
        line = re.sub(r"\b(pin|bus)\s*\(\s*([A-Za-z_]\w*\[\d+:\d+\])\s*\)", r'\1("\2")', line)
        if re.fullmatch(r"\s*\w+\s*:\s*[^;{}]*\S", line):
            line += " ;"
        lines.append(line)
    return "\n".join(lines) + "\n"


def read_library(path, macro):
    if not macro:
        library = parse_liberty(path)
    else:
        with tempfile.NamedTemporaryFile("w", suffix=".lib") as copy:
            copy.write(closed_text(path))
            copy.flush()
            library = parse_liberty(copy.name)
    if library.attributes.get("time_unit", "").replace(" ", "").lower() != "1ns":
        raise DutyError(f"{path}: time unit is not 1ns")
    if [value.lower() for value in library.complex.get("capacitive_load_unit", [[]])[0]] != ["1", "pf"]:
        raise DutyError(f"{path}: load unit is not 1 pF")
    return library


def slew_scale(library, edge, path):
    """Full-swing time of one unit of the library's transition tables."""
    try:
        derate = float(library.attributes.get("slew_derate_from_library", "1"))
        lower = float(library.attributes[f"slew_lower_threshold_pct_{edge}"])
        upper = float(library.attributes[f"slew_upper_threshold_pct_{edge}"])
    except (KeyError, ValueError):
        raise DutyError(f"{path}: no slew thresholds for {edge}")
    return derate * 100 / (upper - lower)


def cell_group(library, name, path):
    for group in library.children("cell"):
        if group.args and group.args[0] == name:
            return group
    raise DutyError(f"{path}: no cell {name}")


def timing(cell, pin, related, kind, path):
    """The timing group of pin (a pin or bus of the cell) against related, of the given type."""
    found = []
    for group in cell.groups:
        if group.kind in ("pin", "bus") and group.args and group.args[0] == pin:
            found += [entry for entry in group.children("timing")
                      if entry.attributes.get("related_pin") == related
                      and entry.attributes.get("timing_type") == kind]
    if len(found) != 1:
        raise DutyError(f"{path}: {len(found)} {kind} arcs from {related} to {pin}")
    return found[0]


class Lookup:
    """One table of a timing group, read by the names of its template's variables."""

    def __init__(self, library, group, name, path):
        where = f"{path}: {name}"
        tables = group.children(name)
        if len(tables) != 1:
            raise DutyError(f"{where}: {len(tables)} tables")
        table = tables[0]
        templates = {entry.args[0]: entry for entry in library.children("lu_table_template") if entry.args}
        template = templates.get(table.args[0]) if table.args else None
        if template is None:
            raise DutyError(f"{where}: no template")
        self.variables = []
        axes = []
        for index in (1, 2):
            variable = template.attributes.get(f"variable_{index}")
            if variable is None:
                continue
            source = table if f"index_{index}" in table.complex else template
            entry = source.complex.get(f"index_{index}")
            if not entry:
                raise DutyError(f"{where}: no index_{index}")
            self.variables.append(variable)
            axes.append(numbers(entry[0][0], where))
        rows = [numbers(row, where) for row in table.complex.get("values", [[]])[0]]
        if len(axes) == 1:
            axes.insert(0, [0.0])
            rows = [[value for row in rows for value in row]]
        if len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows):
            raise DutyError(f"{where}: values do not match the indices")
        self.table = Table(axes[0], axes[1], rows)

    def __call__(self, **values):
        missing = [variable for variable in self.variables if variable not in values]
        if missing:
            raise DutyError(f"table over {self.variables}, no value for {missing}")
        points = [values[variable] for variable in self.variables]
        return self.table(0.0, points[0]) if len(points) == 1 else self.table(*points)


class Corner:
    def __init__(self, corner):
        macro_path = os.path.join(KIT, "sg13g2_sram", "lib", f"{MACRO}_{MACRO_CORNERS[corner]}.lib")
        cell_path = os.path.join(KIT, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{CELL_CORNERS[corner]}.lib")
        macro_library = read_library(macro_path, True)
        cell_library = read_library(cell_path, False)
        macro = cell_group(macro_library, MACRO, macro_path)
        flop = cell_group(cell_library, FLOP, cell_path)

        read = timing(macro, "B_DOUT", "B_CLK", "rising_edge", macro_path)
        self.delay = {edge: Lookup(macro_library, read, f"cell_{edge}", macro_path) for edge in ("rise", "fall")}
        self.transition = {edge: Lookup(macro_library, read, f"{edge}_transition", macro_path)
                           for edge in ("rise", "fall")}
        # The timer reads the macro's table at the clock slew as it stands, but hands
        # the output transition to the flop in the cell library's thresholds.
        self.slew_factor = {edge: slew_scale(macro_library, edge, macro_path) / slew_scale(cell_library, edge, cell_path)
                            for edge in ("rise", "fall")}
        self.flop = {}
        for kind in ("setup", "hold"):
            group = timing(flop, "D", "CLK", f"{kind}_rising", cell_path)
            for edge in ("rise", "fall"):
                self.flop[(kind, edge)] = Lookup(cell_library, group, f"{edge}_constraint", cell_path)
        self.inputs = {}
        for pin in ("B_ADDR", "B_REN", "B_MEN"):
            for kind in ("setup", "hold"):
                group = timing(macro, pin, "B_CLK", f"{kind}_rising", macro_path)
                for edge in ("rise", "fall"):
                    self.inputs[(pin, kind, edge)] = Lookup(macro_library, group, f"{edge}_constraint", macro_path)

    def clock_to_output(self, edge, clock_slew, load_ff):
        return self.delay[edge](input_net_transition=clock_slew, total_output_net_capacitance=load_ff / 1000)

    def data_slew(self, edge, load_ff):
        return self.slew_factor[edge] * self.transition[edge](total_output_net_capacitance=load_ff / 1000)

    def flop_check(self, kind, edge, data_slew, clock_slew):
        return self.flop[(kind, edge)](constrained_pin_transition=data_slew, related_pin_transition=clock_slew)

    def input_check(self, pin, kind, edge, data_slew, clock_slew):
        return self.inputs[(pin, kind, edge)](constrained_pin_transition=data_slew, related_pin_transition=clock_slew)


# BUDGET
def needed_lead(corner, macro_slew, flop_slew, load_ff):
    """Derated lead that leaves zero setup slack, the worse data edge, with its parts."""
    worst = None
    for edge in ("rise", "fall"):
        delay = corner.clock_to_output(edge, macro_slew, load_ff)
        setup = corner.flop_check("setup", edge, corner.data_slew(edge, load_ff), flop_slew)
        lead = LATE * delay + setup + SETUP_UNCERTAINTY_NS - PERIOD_NS
        if worst is None or lead > worst[0]:
            worst = (lead, edge, delay, setup)
    return worst


def hold_margin(corner, macro_slew, flop_slew, load_ff):
    """Hold slack at the read-data register before the lead, the worse data edge."""
    margins = []
    for edge in ("rise", "fall"):
        delay = corner.clock_to_output(edge, macro_slew, load_ff)
        hold = corner.flop_check("hold", edge, corner.data_slew(edge, load_ff), flop_slew)
        margins.append(EARLY * delay - hold - HOLD_UNCERTAINTY_NS)
    return min(margins)


def input_range(corner, pin, kind):
    values = [corner.input_check(pin, kind, edge, data_slew, clock_slew)
              for edge in ("rise", "fall") for data_slew in INPUT_SLEWS_NS for clock_slew in CLOCK_SLEWS_NS]
    return min(values), max(values)


def lead_file(path):
    values = {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise DutyError(f"{path}:{number}: unparsed line '{line}'")
        try:
            values[fields[0]] = float(fields[1])
        except ValueError:
            raise DutyError(f"{path}:{number}: '{fields[1]}' is not a number")
    for key in ("min_lead_ns", "planned_lead_ns", "max_clock_slew_ns", "max_dout_load_ff"):
        if key not in values:
            raise DutyError(f"{path}: no {key}")
    return values


def ns(value):
    return f"{value:.3f}"


def rule(widths):
    return " ".join("=" * width for width in widths)


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    lines = [rule(widths), " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule(widths)]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule(widths))
    return "\n".join(lines)


def main(arguments):
    path = arguments[0] if arguments else LEAD_FILE
    if len(arguments) > 1:
        raise DutyError("usage: read_budget.py [LEAD_FILE]")
    slow = Corner("slow")
    fast = Corner("fast")
    leads = lead_file(path)

    # READ PATH AT SLOW
    rows = []
    for clock_slew in CLOCK_SLEWS_NS:
        for load in LOADS_FF:
            lead, edge, delay, setup = needed_lead(slow, clock_slew, clock_slew, load)
            rows.append([f"{clock_slew:.2f}", f"{load:.0f}", ns(slow.clock_to_output("rise", clock_slew, load)),
                         ns(slow.clock_to_output("fall", clock_slew, load)), ns(slow.data_slew("rise", load)),
                         ns(LATE * delay), ns(setup), ns(lead)])
    print(table(["clock slew (ns)", "load (fF)", "rise (ns)", "fall (ns)", "D slew (ns)", "derated (ns)",
                 "setup (ns)", "lead (ns)"], rows))

    # BAR
    # It covers every B_CLK slew and B_DOUT load up to the file's limits. The flop's
    # setup falls as its own clock slew rises, so the bar takes the setup at the
    # smallest clock slew with the macro's delay at the largest.
    bar_slew = leads["max_clock_slew_ns"]
    bar_load = leads["max_dout_load_ff"]
    bar, edge, delay, setup = needed_lead(slow, bar_slew, min(CLOCK_SLEWS_NS), bar_load)
    bar = math.ceil(bar * 1000 - 1e-9) / 1000
    print()
    print(f"bar: {LATE} x {ns(delay)} + {ns(setup)} + {SETUP_UNCERTAINTY_NS} - {PERIOD_NS} = {ns(bar)} ns "
          f"(data {edge}, B_CLK slew {bar_slew} ns, flop clock slew {min(CLOCK_SLEWS_NS)} ns, {bar_load:.0f} fF)")

    # PLANNED LEAD
    planned = leads["planned_lead_ns"]
    rows = []
    for macro_side in MACRO_SIDE_NS:
        register_side = macro_side + planned
        derated = EARLY * register_side - LATE * macro_side
        lost = LATE * register_side - EARLY * macro_side
        rows.append([f"{macro_side:.1f}", ns(register_side), ns(derated), ns(derated - bar), ns(lost)])
    print()
    print(table(["macro side (ns)", "register side (ns)", "derated lead (ns)", "read slack (ns)",
                 "input loss (ns)"], rows))
    print(f"macro side for zero read slack at the planned lead: {ns((EARLY * planned - bar) / (LATE - EARLY))} ns")

    # MACRO INPUTS
    rows = []
    for pin in ("B_ADDR", "B_REN", "B_MEN"):
        setup = input_range(slow, pin, "setup")
        hold_slow = input_range(slow, pin, "hold")
        hold_fast = input_range(fast, pin, "hold")
        rows.append([pin, f"{ns(setup[0])} to {ns(setup[1])}", f"{ns(hold_slow[0])} to {ns(hold_slow[1])}",
                     f"{ns(hold_fast[0])} to {ns(hold_fast[1])}"])
    print()
    print(table(["pin", "setup, slow (ns)", "hold, slow (ns)", "hold, fast (ns)"], rows))

    # HOLD AT THE READ-DATA REGISTER
    margins = [hold_margin(fast, clock_slew, clock_slew, load) for clock_slew in CLOCK_SLEWS_NS for load in LOADS_FF]
    delays = [fast.clock_to_output(edge, clock_slew, load)
              for edge in ("rise", "fall") for clock_slew in CLOCK_SLEWS_NS for load in LOADS_FF]
    print()
    print(f"clock to output at fast: {ns(min(delays))} to {ns(max(delays))} ns")
    print(f"read-data register hold at fast before the lead: {ns(min(margins))} to {ns(max(margins))} ns")

    print()
    print(f"min_lead_ns {ns(bar)}")
    print(f"planned_lead_ns {planned:.2f}")
    print(f"max_clock_slew_ns {bar_slew:.2f}")
    print(f"max_dout_load_ff {bar_load:.0f}")
    if abs(leads["min_lead_ns"] - bar) > 0.0005:
        print(f"read budget: {path} gives min_lead_ns {ns(leads['min_lead_ns'])}, the Liberty gives {ns(bar)}")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except DutyError as error:
        print(f"read budget: {error}")
        sys.exit(1)
