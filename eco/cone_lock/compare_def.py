#!/usr/bin/env python3
"""Lists every cell, pin, net and layer that differs between two DEF files of one design."""
import re
import sys
from collections import defaultdict

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")


class DefError(Exception):
    pass


def statements(path):
    """{section: [statement text]} for the sections that matter, and the header lines."""
    found = {section: [] for section in SECTIONS}
    header = []
    section = None
    current = []
    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            if section is None:
                for name in SECTIONS:
                    if re.match(rf"^{name} \d+ ;$", stripped):
                        section = name
                        break
                else:
                    if re.match(r"^(DIEAREA|ROW|TRACKS|UNITS|DESIGN) ", stripped):
                        header.append(stripped)
                continue
            if stripped == f"END {section}":
                if current:
                    raise DefError(f"{path}: unterminated statement in {section}")
                section = None
                continue
            current.append(stripped)
            if stripped.endswith(";"):
                found[section].append(" ".join(current))
                current = []
    for name in SECTIONS:
        if not found[name]:
            raise DefError(f"{path}: no {name} section")
    return found, header


def name_of(statement):
    match = re.match(r"^- (\S+)", statement)
    if not match:
        raise DefError(f"statement not understood: {statement[:80]}")
    return match.group(1)


def components(items):
    table = {}
    for statement in items:
        match = re.match(r"^- (\S+) (\S+)(.*);$", statement)
        if not match:
            raise DefError(f"component not understood: {statement[:80]}")
        name, master, rest = match.groups()
        table[name] = (master, " ".join(rest.split()))
    return table


def routing(statement):
    """{layer: sorted wire and via items} and the connections of one net."""
    connections = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)(?= |$)", statement.split("+")[0])))
    layers = defaultdict(list)
    body = statement.split("+ ROUTED", 1)
    if len(body) == 2:
        routed = body[1].rsplit(";", 1)[0]
        routed = re.split(r"\+ (?!ROUTED)", routed)[0]
        for segment in re.split(r"\bNEW\b", routed):
            segment = segment.strip()
            if not segment:
                continue
            layer = segment.split()[0]
            layers[layer].append(" ".join(segment.split()[1:]))
    return connections, {layer: sorted(items) for layer, items in layers.items()}


def nets(items):
    return {name_of(statement): routing(statement) for statement in items}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_def.py START.def CHANGED.def")
    start_path, changed_path = sys.argv[1:3]
    try:
        start, start_header = statements(start_path)
        changed, changed_header = statements(changed_path)
        start_cells = components(start["COMPONENTS"])
        changed_cells = components(changed["COMPONENTS"])
        start_nets = nets(start["NETS"])
        changed_nets = nets(changed["NETS"])
    except (DefError, OSError) as error:
        print(f"compare def: FAIL, {error}")
        sys.exit(1)

    lines = []
    layers = set()

    if start_header != changed_header:
        lines.append("outline: die, rows or tracks differ")
    for name in sorted(set(start_cells) | set(changed_cells)):
        before = start_cells.get(name)
        after = changed_cells.get(name)
        if before is None:
            lines.append(f"cell added {name} {after[0]}")
        elif after is None:
            lines.append(f"cell removed {name} {before[0]}")
        elif before[0] != after[0]:
            lines.append(f"cell resized {name} {before[0]} -> {after[0]}")
        elif before[1] != after[1]:
            lines.append(f"cell moved {name} {before[1]} -> {after[1]}")
    if sorted(start["PINS"]) != sorted(changed["PINS"]):
        lines.append("pins: port shapes or places differ")
    if sorted(start["SPECIALNETS"]) != sorted(changed["SPECIALNETS"]):
        lines.append("special nets: supply wiring differs")
        layers.add("supply")

    pin_changes = 0
    rerouted = 0
    for name in sorted(set(start_nets) | set(changed_nets)):
        before = start_nets.get(name, ((), {}))
        after = changed_nets.get(name, ((), {}))
        if before == after:
            continue
        if name not in start_nets:
            lines.append(f"net added {name}")
        elif name not in changed_nets:
            lines.append(f"net removed {name}")
        for pin in sorted(set(before[0]) ^ set(after[0])):
            side = "joins" if pin in after[0] else "leaves"
            lines.append(f"pin {pin[0]}/{pin[1]} {side} {name}")
            pin_changes += 1
        changed_layers = sorted(layer for layer in set(before[1]) | set(after[1])
                                if before[1].get(layer) != after[1].get(layer))
        if changed_layers:
            rerouted += 1
            layers.update(changed_layers)
            lines.append(f"net rerouted {name} on {' '.join(changed_layers)}")

    cells_changed = sum(1 for line in lines if line.startswith("cell "))
    lines.append(f"summary: {cells_changed} cells added, removed, resized or moved; "
                 f"{pin_changes} pin connections changed; {rerouted} nets rerouted; "
                 f"layers changed: {' '.join(sorted(layers)) or 'none'}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
