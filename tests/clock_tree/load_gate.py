#!/usr/bin/env python3
"""Copy a SPEF with extra capacitance to ground on one net of a clock gate's output
stage, as a bad input for the phase check.

Usage: load_gate.py SPEF OUT_SPEF LOAD_PF [NET [GATE]]
NET is gate (the gate cell's own output), stage (the output of the wrapper's
g_stage.u_stage) or root (the output of g_stage.u_root), stage by default. Without
GATE the first gate by name is loaded (u_clk_gate, the clock mux's apart).
"""
import re
import sys

DRIVERS = {"gate": ("u_cell", "GCLK"), "stage": ("g_stage.u_stage", "X"), "root": ("g_stage.u_root", "X")}


def main():
    if len(sys.argv) not in (4, 5, 6):
        sys.exit(__doc__.strip())
    source, target, load = sys.argv[1], sys.argv[2], float(sys.argv[3])
    net = sys.argv[4] if len(sys.argv) >= 5 else "stage"
    wanted = sys.argv[5] if len(sys.argv) == 6 else None
    if net not in DRIVERS:
        sys.exit(f"unknown net '{net}', not one of {' '.join(DRIVERS)}")
    with open(source) as stream:
        lines = stream.readlines()

    # GATE
    names = {}
    mapping = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            mapping = True
            continue
        if mapping:
            match = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
            if not match:
                if line.strip():
                    break
                continue
            names[match.group(2).replace("\\", "")] = match.group(1)
    gates = sorted(name for name in names
                   if "u_clk_gate" in name and not name.startswith("u_clk_mux.") and name.endswith(".u_cell"))
    if not gates:
        sys.exit(f"{source}: no clock gate in the name map")
    gate = wanted or gates[0]
    if gate not in gates:
        sys.exit(f"{source}: no gate {gate} in the name map")
    cell, pin = DRIVERS[net]
    instance = gate[:-len("u_cell")] + cell
    if instance not in names:
        sys.exit(f"{source}: gate {gate} has no {instance}")
    driver = f"{names[instance]}:{pin}"

    # NET
    # The D_NET whose connections hold the driver, with one ground capacitance
    # more at that node and the total raised to match.
    start = None
    for index, line in enumerate(lines):
        if line.startswith("*D_NET "):
            start = index
        elif start is not None and line.split()[:3] == ["*I", driver, "O"]:
            break
    else:
        sys.exit(f"{source}: no net driven by {driver}")
    words = lines[start].split()
    lines[start] = f"{words[0]} {words[1]} {float(words[2]) + load:g}\n"
    caps = None
    count = 0
    for index in range(start + 1, len(lines)):
        head = lines[index].strip()
        if head == "*CAP":
            caps = index
        elif caps is not None and head in ("*RES", "*END"):
            lines.insert(index, f"{count + 1} {driver} {load:g}\n")
            break
        elif caps is not None and head:
            count += 1
    else:
        sys.exit(f"{source}: the net of {driver} has no *CAP section")

    with open(target, "w") as stream:
        stream.writelines(lines)
    print(f"gate loaded: {gate} ({net} net, driven by {instance}/{pin} {driver}) on net {words[1]}, {load:g} pF more")


if __name__ == "__main__":
    main()
