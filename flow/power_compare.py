#!/usr/bin/env python3
"""Power by unit and by kind from sign-off power runs, side by side for each window.

Usage: power_compare.py OUT_FILE LABEL WINDOW SIGNOFF_OUT [LABEL WINDOW SIGNOFF_OUT ...]
"""
import collections
import csv
import json
import os
import re
import sys

import analysis
from analysis import unit_of
from netlist import NetlistError, connectivity, pin_directions, read_netlist

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
WINDOW_NOTE = re.compile(r"activity is counted from ([\d.]+) to ([\d.]+) ns of the run's ([\d.]+)")
CLOCK_PORTS = ["clk_hr", "clk_lr", "clk_bx", "clk_scan"]

# Unit rows in the order of the data path, then the clock network
UNITS = [("u_hit_pipe", "hit pipe"), ("u_intake", "intake"), ("g_bank[*].u_bank", "banks, logic"),
         ("SRAM macros", "banks, SRAM macros"), ("u_pkt_rx", "packet receiver"),
         ("u_cone_table", "cone table"), ("u_dispatch", "dispatch"), ("u_sched", "scheduler"),
         ("u_xbar", "crossbar"), ("g_engine[*].u_engine", "engines"), ("u_packer", "packer"),
         ("u_reset_sync_*", "reset synchronizers"), ("clock muxes", "clock muxes"),
         ("clock tree", "clock tree"), ("clock gates", "clock gates and enables"), ("spares", "spare cells"),
         ("ports", "port buffers")]
KINDS = ["clock tree", "clock gates", "registers", "combinational", "SRAM macros"]


def fail(message):
    analysis.fail("power compare", message)


def need(path):
    return analysis.need("power compare", path)


def liberty_cells():
    """{cell: (kind, clock pins)} of the kit's standard cells, from the typical Liberty."""
    path = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell",
                        "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    cells = {}
    name = pin = None
    for line in open(need(path)):
        found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            name = found.group(1)
            cells[name] = ["combinational", set()]
            continue
        if name is None:
            continue
        found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            pin = found.group(1)
        elif "clock_gating_integrated_cell" in line:
            cells[name][0] = "clock gate"
        elif re.match(r"\s*(ff|latch|statetable)\s*\(", line) and cells[name][0] == "combinational":
            cells[name][0] = "register"
        elif re.match(r"\s*clock\s*:\s*true", line) and pin:
            cells[name][1].add(pin)
    if len([cell for cell in cells.values() if cell[0] == "register"]) < 5:
        fail(f"{path} gives almost no registers")
    return cells


def read_run(label, window, folder):
    run = {"label": label, "window": window, "folder": folder}

    # SIGN-OFF REPORT
    report_path = need(os.path.join(folder, "report.json"))
    try:
        report = json.load(open(report_path))
    except ValueError as error:
        fail(f"{report_path} is not understood: {error}")
    check = report.get("checks", {}).get("power") if isinstance(report, dict) else None
    if not isinstance(check, dict) or not isinstance(check.get("figures"), dict):
        fail(f"{report_path} has no power check")
    figures = {}
    for name in FIGURES:
        value = check["figures"].get(name, {})
        if not isinstance(value, dict) or not isinstance(value.get("value"), (int, float)):
            fail(f"{report_path}: the power check gives no {name}")
        figures[name] = float(value["value"])
    run["figures"] = figures
    run["total"] = next((item.get("text") for item in check.get("items", []) if item.get("name") == "total"), None)
    if not run["total"]:
        fail(f"{report_path}: the power check has no item total")
    bounds = [WINDOW_NOTE.search(note) for note in check.get("notes", [])]
    bounds = [found for found in bounds if found]
    if bounds:
        run["span"] = f"{float(bounds[0].group(1)):g} to {float(bounds[0].group(2)):g} ns"
    else:
        run["span"] = f"whole run, {figures['workload_ns'] / 1000.0:.2f} us"
    run["def"] = next((value for key, value in report.get("inputs", {}).items() if key.endswith(".def")), None)
    if not run["def"]:
        fail(f"{report_path} names no DEF among its inputs")

    # INSTANCE POWERS
    path = need(os.path.join(folder, "power", "instances.tsv"))
    rows = []
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            fail(f"{path}: unexpected columns {reader.fieldnames}")
        for number, row in enumerate(reader, 2):
            try:
                parts = [1000.0 * float(row[column]) for column in COLUMNS[2:]]
            except (TypeError, ValueError):
                fail(f"{path}:{number}: line not understood")
            if None in row or not row["instance"] or not row["cell"]:
                fail(f"{path}:{number}: line not understood")
            rows.append((row["instance"], row["cell"], parts))
    if not rows:
        fail(f"{path} holds no instance")
    for index, name in enumerate(["internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw"]):
        added = sum(parts[index] for _, _, parts in rows)
        if abs(added - figures[name]) > 0.001 * figures["power_mw"]:
            fail(f"{path}: instance powers add up to {added:.3f} mW of {name}, the report gives {figures[name]:.3f}")
    run["rows"] = rows

    # NETLIST
    try:
        run["ports"], run["instances"] = read_netlist(os.path.join(folder, "layout", "final.v"))
    except NetlistError as error:
        fail(str(error))
    missing = [name for name, _, parts in rows if parts[3] > 0 and name not in run["instances"]]
    if missing:
        fail(f"{len(missing)} instances with power are not in {folder}/layout/final.v, such as {missing[0]}")
    return run


def unit_row(name):
    """The unit row of a named instance, or None for cells that synthesis and layout named."""
    if name.startswith("spare_"):
        return "spares"
    unit = unit_of(name)
    if unit is None:
        return None
    unit = re.sub(r"\[\d+\]", "[*]", unit)
    if unit.startswith("u_reset_sync_"):
        return "u_reset_sync_*"
    if unit in ("u_clk_mux", "u_scan_mux_core", "u_scan_mux_bx"):
        return "clock muxes"
    return unit


def analyse(run, cells, directions):
    instances = run["instances"]
    _, loads = connectivity(run["ports"], instances, directions)

    def cell_kind(cell):
        if cell.startswith("RM_"):
            return "SRAM macros"
        return {"clock gate": "clock gates", "register": "registers"}.get(cells.get(cell, [None])[0], "combinational")

    def clock_pin(cell, pin):
        if cell.startswith("RM_"):
            return "CLK" in pin
        return cell in cells and pin in cells[cell][1]

    def outputs(name):
        cell, pins = instances[name]
        return [net for pin, net in pins.items() if net and directions[cell].get(pin) == "OUTPUT"]

    # CLOCK NETWORK
    # Forward from the clock ports through every cell that a clock passes, up to the clock
    # pins of registers and macros. A gate passes the clock on from its own clock pin.
    network = set()
    below_net = collections.defaultdict(list)
    stack = [net for net in CLOCK_PORTS if net in run["ports"]]
    if not stack:
        fail(f"{run['folder']}/layout/final.v has none of the clock ports {', '.join(CLOCK_PORTS)}")
    seen = set(stack)
    while stack:
        net = stack.pop()
        for load, pin in loads.get(net, []):
            if load == "PORT":
                continue
            cell = instances[load][0]
            kind = cell_kind(cell)
            if kind in ("registers", "SRAM macros") or (kind == "clock gates" and not clock_pin(cell, pin)):
                if clock_pin(cell, pin):
                    below_net[net].append(load)
                continue
            below_net[net].append(load)
            network.add(load)
            for output in outputs(load):
                if output not in seen:
                    seen.add(output)
                    stack.append(output)

    def kind_of(name, cell):
        kind = cell_kind(cell)
        if kind == "clock gates" and name.startswith("u_clk_mux."):
            return "clock tree"
        if kind == "combinational" and name in network:
            return "clock tree"
        return kind

    # UNIT OF EVERY CELL
    # Registers and kept cells carry their unit in their name. Other cells are charged to
    # the units that their outputs reach through unnamed logic, shared equally.
    def named(name, as_load=False):
        if name == "PORT":
            return "ports"
        cell = instances[name][0]
        if cell_kind(cell) == "clock gates" and not name.startswith("u_clk_mux."):
            return "clock gates"
        if cell.startswith("RM_"):
            return "g_bank[*].u_bank" if as_load else "SRAM macros"
        if name in network and unit_row(name) is None:
            return "clock tree"
        return unit_row(name)

    def followers(name):
        return [load for net in outputs(name) for load, _ in loads.get(net, []) if load != name]

    reach = {}

    def reached(start):
        visiting = set()
        stack = [start]
        while stack:
            name = stack[-1]
            if name in reach:
                stack.pop()
                continue
            unnamed = [load for load in followers(name) if named(load) is None]
            waiting = [load for load in unnamed if load not in reach and load not in visiting]
            if waiting and name not in visiting:
                visiting.add(name)
                stack.extend(waiting)
                continue
            units = {named(load, as_load=True) for load in followers(name)} - {None}
            for load in unnamed:
                units |= reach.get(load, set())
            reach[name] = units
            stack.pop()
        return reach[start]

    by_unit = collections.Counter()
    by_kind = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    unreached = 0.0
    for name, cell, parts in run["rows"]:
        for index, part in enumerate(parts):
            by_kind[kind_of(name, cell)][index] += part
        if parts[3] == 0.0:
            continue
        group = named(name)
        if group is not None:
            by_unit[group] += parts[3]
            continue
        units = reached(name)
        if not units:
            unreached += parts[3]
            continue
        for unit in units:
            by_unit[unit] += parts[3] / len(units)
    if unreached > 0.01 * run["figures"]["power_mw"]:
        fail(f"{run['folder']}: {unreached:.3f} mW of cells reach no unit")
    if unreached >= 0.0005:
        by_unit["(reaching no unit)"] += unreached

    # CLOCK NETWORK BY THE UNITS IT CLOCKS
    # Each cell of the network is shared over the units of the clock pins below it, in
    # proportion to their number. Bank macros count with the bank logic.
    below = {}
    for start in network:
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in below:
                continue
            children = [load for net in outputs(name) for load in below_net.get(net, [])]
            if not expanded:
                stack.append((name, True))
                stack.extend((child, False) for child in children if child in network and child not in below)
                continue
            counted = collections.Counter()
            for child in children:
                if child in network:
                    counted.update(below.get(child, {}))
                else:
                    counted[named(child, as_load=True) or "other"] += 1
            below[name] = counted

    tree_by_unit = collections.Counter()
    for name, cell, parts in run["rows"]:
        if name not in network or parts[3] == 0.0:
            continue
        pins = sum(below[name].values())
        if not pins:
            tree_by_unit["(no clock pin below)"] += parts[3]
            continue
        for unit, count in below[name].items():
            tree_by_unit[unit] += parts[3] * count / pins

    run["by_unit"] = by_unit
    run["by_kind"] = by_kind
    run["tree_by_unit"] = tree_by_unit
    run["network"] = len(network)


def title(unit):
    return dict(UNITS).get(unit, unit)


def table(heading, rows, runs, values, total=None, titles=title):
    width = 30

    def line(name, numbers):
        text = f"{name:{width}}" + "".join(f"{number:14.3f}" for number in numbers)
        if len(runs) == 2:
            text += f"{numbers[1] - numbers[0]:+10.3f}"
            text += f"{numbers[1] / numbers[0]:8.2f}" if numbers[0] > 0.0005 else f"{'':8}"
        return text

    lines = [heading, f"{'':{width}}" + "".join(f" {run['label']:>13}" for run in runs)
             + (f"{'change':>10}{'ratio':>8}" if len(runs) == 2 else "")]
    for key in rows:
        numbers = [values(run, key) for run in runs]
        if all(abs(number) < 0.0005 for number in numbers):
            continue
        lines.append(line(titles(key), numbers))
    if total:
        lines.append(line("total", [total(run) for run in runs]))
    return lines + [""]


def main():
    arguments = sys.argv[1:]
    if len(arguments) < 4 or (len(arguments) - 1) % 3:
        fail("usage: power_compare.py OUT_FILE LABEL WINDOW SIGNOFF_OUT [LABEL WINDOW SIGNOFF_OUT ...]")
    out_path = arguments[0]
    specs = [arguments[index:index + 3] for index in range(1, len(arguments), 3)]

    try:
        directions = pin_directions()
    except NetlistError as error:
        fail(str(error))
    cells = liberty_cells()
    runs = [read_run(*spec) for spec in specs]
    for run in runs:
        analyse(run, cells, directions)

    # SAME LAYOUT FOR EACH LABEL, SAME SPAN FOR EACH WINDOW
    for first in runs:
        for second in runs:
            if first["label"] == second["label"] and first["def"] != second["def"]:
                fail(f"{first['label']}: {first['folder']} and {second['folder']} were run on different layouts")
            if first["window"] == second["window"] and first["span"] != second["span"]:
                fail(f"window {first['window']}: {first['folder']} counts {first['span']}, "
                     f"{second['folder']} counts {second['span']}")

    lines = ["Sign-off power runs"]
    for run in runs:
        lines += [f"{run['label']}, {run['window']}: {run['folder']}",
                  f"    {run['total']}, {run['span']}",
                  f"    layout DEF sha256 {run['def']}, {run['network']} cells in the clock network"]
    lines.append("")

    windows = list(dict.fromkeys(run["window"] for run in runs))
    for window in windows:
        chosen = [run for run in runs if run["window"] == window]
        lines += [f"WINDOW {window.upper()} ({chosen[0]['span']}), mW", ""]
        extra = sorted({unit for run in chosen for unit in run["by_unit"]} - {unit for unit, _ in UNITS})
        lines += table("By unit: named cells, and other cells charged to the units they feed",
                       [unit for unit, _ in UNITS] + extra, chosen,
                       lambda run, key: run["by_unit"].get(key, 0.0), lambda run: sum(run["by_unit"].values()))
        feeds = sorted({unit for run in chosen for unit in run["tree_by_unit"]},
                       key=lambda unit: -max(run["tree_by_unit"].get(unit, 0.0) for run in chosen))
        lines += table("Clock network (tree and gates) by the units it clocks", feeds, chosen,
                       lambda run, key: run["tree_by_unit"].get(key, 0.0),
                       lambda run: sum(run["tree_by_unit"].values()))
        lines += table("By kind", KINDS, chosen, lambda run, key: run["by_kind"][key][3],
                       lambda run: sum(parts[3] for parts in run["by_kind"].values()), str)
        for index, part in enumerate(["internal", "switching", "leakage"]):
            lines += table(f"By kind, {part} power", KINDS, chosen, lambda run, key: run["by_kind"][key][index],
                           lambda run: sum(parts[index] for parts in run["by_kind"].values()), str)
        lines += table("Sign-off figures", FIGURES[:-1], chosen, lambda run, key: run["figures"][key], titles=str)

    print("\n".join(lines))
    os.makedirs(os.path.dirname(os.path.abspath(out_path)), exist_ok=True)
    open(out_path, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
