#!/usr/bin/env python3
"""Power on the workload by unit, from the sign-off's power results, with the engines' gate-closed shares.

Usage: power_summary.py SIGNOFF_OUT NETLIST DEF GATE_SHARES OUT_FILE [LABEL]
"""
import collections
import csv
import hashlib
import json
import os
import re
import sys

import analysis
from analysis import unit_of
from netlist import NetlistError, connectivity, pin_directions, read_netlist
from reach import unit_reach

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests"))
from level_settings import LevelError, level_lefs  # noqa: E402

GATE_LINE = re.compile(r"workload: engine (\d+) gate closed ([\d.]+)% of (\d+) core cycles")


def fail(message):
    analysis.fail("power summary", message)


def need(path):
    return analysis.need("power summary", path)


def read_instances(path):
    rows = []
    with open(need(path)) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected columns {reader.fieldnames}")
        for number, row in enumerate(reader, 2):
            try:
                rows.append((row["instance"], row["cell"], float(row["total_w"])))
            except (TypeError, ValueError):
                fail(f"{path}:{number}: line not understood")
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_gates(path):
    gates = {}
    for number, line in enumerate(open(need(path)), 1):
        if not line.strip():
            continue
        found = GATE_LINE.fullmatch(line.strip())
        if not found:
            fail(f"{path}:{number}: line not understood: {line.strip()}")
        engine = int(found.group(1))
        if engine in gates:
            fail(f"{path}:{number}: engine {engine} given twice")
        gates[engine] = (float(found.group(2)), int(found.group(3)))
    return gates


def main():
    if len(sys.argv) not in (6, 7):
        fail("usage: power_summary.py SIGNOFF_OUT NETLIST DEF GATE_SHARES OUT_FILE [LABEL]")
    signoff_out, netlist_path, def_path, shares_path, out_path = sys.argv[1:6]
    label = sys.argv[6] if len(sys.argv) == 7 else ""

    # SIGN-OFF REPORT
    report = json.load(open(need(os.path.join(signoff_out, "report.json"))))
    check = report.get("checks", {}).get("power")
    if not check or "figures" not in check:
        fail("the sign-off report has no power check")
    figures = {name: entry["value"] for name, entry in check["figures"].items()}
    for name in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                 "combinational_power_mw", "leakage_power_mw", "workload_ns"):
        if name not in figures:
            fail(f"the power check gives no {name}")
    workload = next((item["text"] for item in check.get("items", []) if item.get("name") == "total"), None)
    if workload is None:
        fail("the power check has no item total")
    signed_def = next((value for key, value in report.get("inputs", {}).items() if key.endswith(".def")), None)
    our_def = hashlib.sha256(open(need(def_path), "rb").read()).hexdigest()
    if signed_def != our_def:
        fail(f"the sign-off in {signoff_out} was run on another layout (DEF sha256 {str(signed_def)[:12]}), "
             f"not on {def_path} ({our_def[:12]})")

    # INSTANCE POWERS
    rows = read_instances(os.path.join(signoff_out, "power", "instances.tsv"))
    total_mw = 1000.0 * sum(power for _, _, power in rows)
    if abs(total_mw - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        fail(f"instance powers add up to {total_mw:.3f} mW, the report gives {figures['power_mw']:.3f} mW")

    # CHARGE EVERY CELL TO A UNIT
    # Synthesis flattens the design, so only registers and kept cells carry their unit in
    # their name. Any other cell is charged to the units whose named cells its output
    # reaches through unnamed logic, shared equally.
    try:
        ports, instances = read_netlist(netlist_path)
        directions = pin_directions(level_lefs())
        _, loads = connectivity(ports, instances, directions)
    except (NetlistError, LevelError) as error:
        fail(str(error))
    missing = [name for name, _, power in rows if power > 0 and name not in instances]
    if missing:
        fail(f"{len(missing)} instances with power are not in {netlist_path}, such as {missing[0]}")

    def named_group(name, as_load=False):
        if name == "PORT":
            return "ports"
        cell = instances[name][0]
        if cell.startswith("RM_"):
            return unit_of(name) if as_load else "SRAM macros"
        if name.startswith("clkbuf_"):
            return "clock tree buffers"
        return unit_of(name)

    def followers(name):
        cell, pins = instances[name]
        outputs = [net for pin, net in pins.items() if net and directions[cell].get(pin) == "OUTPUT"]
        return [load for net in outputs for load, _ in loads.get(net, []) if load != name]

    reached = unit_reach(followers, named_group)

    by_unit = collections.Counter()
    charged = collections.Counter()
    unplaced_mw = 0.0
    for name, cell, power in rows:
        if name not in instances:
            continue
        group = named_group(name)
        if group is not None:
            by_unit[group] += 1000.0 * power
            continue
        units = reached(name)
        if not units:
            unplaced_mw += 1000.0 * power
            continue
        for unit in units:
            by_unit[unit] += 1000.0 * power / len(units)
            charged[unit] += 1000.0 * power / len(units)
    if unplaced_mw > 0.01 * total_mw:
        fail(f"{unplaced_mw:.3f} mW of cells reach no unit")
    if unplaced_mw >= 0.0005:
        by_unit["(reaching no unit)"] += unplaced_mw

    lines = [f"Power on the workload, from {signoff_out}" + (f", {label}" if label else ""),
             f"layout DEF sha256 {signed_def}",
             f"{workload}, {figures['workload_ns'] / 1000.0:.2f} us simulated",
             "",
             f"{'figure':28} {'mW':>8} {'share':>7}"]
    for name, title in (("power_mw", "total"), ("macro_power_mw", "SRAM macros"),
                        ("clock_power_mw", "clock network"), ("sequential_power_mw", "registers and latches"),
                        ("combinational_power_mw", "combinational cells"), ("leakage_power_mw", "leakage")):
        lines.append(f"{title:28} {figures[name]:8.3f} {100.0 * figures[name] / figures['power_mw']:6.1f}%")
    lines += ["",
              "By unit: named cells, and other cells charged to the units they feed",
              f"{'unit':28} {'mW':>8} {'share':>7} {'charged mW':>11}"]
    for unit, power in sorted(by_unit.items(), key=lambda item: -item[1]):
        lines.append(f"{unit:28} {power:8.3f} {100.0 * power / total_mw:6.1f}% {charged[unit]:11.3f}")

    # ENGINE CLOCK GATES
    engine_units = [re.fullmatch(r"g_engine\[(\d+)\]\.u_engine", unit) for unit in by_unit]
    engines = sorted(int(found.group(1)) for found in engine_units if found)
    lines += ["", f"Engines, with the closed-gate shares of the RTL workload run in {shares_path}",
              f"{'engine':6} {'mW':>8} {'gate closed':>12} {'core cycles':>12}"]
    print("\n".join(lines))
    gates = read_gates(shares_path)
    if not gates:
        fail(f"no 'workload: engine N gate closed' line in {shares_path}")
    if sorted(gates) != engines:
        fail(f"{shares_path} gives engines {sorted(gates)}, the netlist has engines {engines}")
    engine_lines = [f"{engine:6d} {by_unit[f'g_engine[{engine}].u_engine']:8.3f} {gates[engine][0]:11.1f}% "
                    f"{gates[engine][1]:12d}" for engine in engines]
    print("\n".join(engine_lines))
    os.makedirs(os.path.dirname(os.path.abspath(out_path)), exist_ok=True)
    open(out_path, "w").write("\n".join(lines + engine_lines) + "\n")


if __name__ == "__main__":
    main()
