#!/usr/bin/env python3
"""Write a copy of the netlist in which one flop behind a clock gate takes its clock
through an sg13g2_and4_1, whose rise is about 80 ps slower than its fall at the slow
corner, as a bad input for the rate switch check. The cell is placed on the net
that the gate's output stage drives, behind its root buffer.

Usage: slow_gated_flop.py NETLIST OUT_NETLIST [GATE]
Without GATE the first gate by name is taken (u_clk_gate, the clock mux's apart),
and its first flop by name.
"""
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")
FLOP = re.compile(r"^sg13g2_s?df\w+$")
CELL = "sg13g2_and4_1"
NET = "bad_slow_clock"


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.strip())
    with open(sys.argv[1]) as stream:
        text = stream.read()

    instances = []
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        instances.append((match.group(1), match.group(2).lstrip("\\"), pins, match))
    gates = sorted(name for master, name, pins, match in instances
                   if master == "sg13g2_slgcp_1" and "u_clk_gate" in name and not name.startswith("u_clk_mux."))
    if not gates:
        sys.exit(f"{sys.argv[1]}: no clock gate")
    gate = sys.argv[3] if len(sys.argv) == 4 else gates[0]
    if gate not in gates:
        sys.exit(f"{sys.argv[1]}: no clock gate {gate}")
    clock = next(pins["GCLK"] for master, name, pins, match in instances if name == gate)
    root = gate

    # OUTPUT STAGE
    # Each cell of the wrapper's stage is the single load of the net before it, as
    # clock_gate_output in clock_gates.tcl follows them.
    prefix = re.sub(r"u_cell$", "", gate) + "g_stage."
    while True:
        loads = [(name, pins) for master, name, pins, match in instances
                 if clock in pins.values() and clock not in (pins.get("X"), pins.get("GCLK"))]
        if len(loads) != 1 or not loads[0][0].startswith(prefix) or "X" not in loads[0][1]:
            break
        root, clock = loads[0][0], loads[0][1]["X"]

    # FLOP
    flops = sorted((name, match) for master, name, pins, match in instances
                   if FLOP.match(master) and pins.get("CLK") == clock)
    if not flops:
        sys.exit(f"{sys.argv[1]}: no flop on {clock}, the output of {root}")
    flop, match = flops[0]
    statement = match.group(0)
    changed = re.sub(r"\.CLK\(\s*" + re.escape(clock) + r"\s*\)", f".CLK({NET})", statement, count=1)
    # An escaped name ends at white space.
    source = clock + " " if clock.startswith("\\") else clock
    cell = (f"\n  {CELL} bad_slow_cell (\n    .X({NET}),\n    .A({source}),\n"
            f"    .B(1'b1),\n    .C(1'b1),\n    .D(1'b1)\n  );")
    text = text[:match.start()] + changed + cell + text[match.end():]

    # The new net is declared at the top of the module.
    header = re.search(r"^module ssu\b.*?\);\n", text, re.M | re.S)
    if not header:
        sys.exit(f"{sys.argv[1]}: no module ssu")
    text = text[:header.end()] + f"  wire {NET};\n" + text[header.end():]

    with open(sys.argv[2], "w") as stream:
        stream.write(text)
    print(f"flop slowed: {flop} clocked by {gate} through {CELL} bad_slow_cell behind {root}")


if __name__ == "__main__":
    main()
