#!/usr/bin/env python3
"""Every register that drives an address, data, mask or enable pin of a map
macro must have its asynchronous reset tied off, so that no reset can move a
macro input inside its hold window."""
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from level_settings import LevelError, level_name, level_settings  # noqa: E402

CHECKED_PINS = ("A_ADDR", "A_DIN", "A_WEN", "A_MEN", "B_ADDR", "B_REN", "B_MEN")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    body = text[text.index("module "):]
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, pins in pattern.findall(body):
        if cell in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        connections = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
            nets = nets.strip()
            if nets.startswith("{"):
                connections[pin] = [n.strip() for n in nets[1:-1].split(",")]
            elif nets:
                connections[pin] = [nets]
        instances.append((cell, name, connections))
    return instances


def constant(net, drivers, depth=0):
    """The value of a net that a tie cell drives through buffers and inverters, else None."""
    if net in ("1'b1", "1'h1"):
        return 1
    if net in ("1'b0", "1'h0") or net not in drivers or depth > 200:
        return None if net not in ("1'b0", "1'h0") else 0
    cell, _, pins = drivers[net]
    if cell == "sg13g2_tiehi":
        return 1
    if cell == "sg13g2_tielo":
        return 0
    if cell.startswith(("sg13g2_buf_", "sg13g2_inv_")):
        value = constant(pins["A"][0], drivers, depth + 1)
        if value is None or cell.startswith("sg13g2_buf_"):
            return value
        return 1 - value
    return None


def main():
    if len(sys.argv) != 2:
        print("sram inputs: FAIL, usage: check_sram_inputs.py NETLIST")
        return 1
    try:
        macro = level_settings()["macro_master"]
    except (LevelError, KeyError) as error:
        print(f"sram inputs: FAIL, no macro master for level {level_name()}: {error}")
        return 1
    instances = read_netlist(sys.argv[1])
    drivers = {}
    for cell, name, connections in instances:
        for pin, nets in connections.items():
            if pin in ("Q", "X", "Y", "Q_N", "L_HI", "L_LO"):
                for net in nets:
                    drivers[net] = (cell, name, connections)
    macros = [i for i in instances if i[0] == macro]
    if len(macros) != 8:
        print(f"sram inputs: FAIL, {len(macros)} {macro} found, expected 8")
        return 1

    checked = 0
    failures = []
    seen = set()
    for _, macro_name, connections in macros:
        for pin in CHECKED_PINS:
            if pin not in connections:
                failures.append(f"{macro_name}/{pin} is not connected")
                continue
            pending = list(connections[pin])
            depth = 0
            while pending and depth < 6:
                next_nets = []
                for net in pending:
                    if net in seen or net not in drivers:
                        continue
                    seen.add(net)
                    cell, name, pins = drivers[net]
                    if cell.startswith(("sg13g2_dfrbp", "sg13g2_sdfrbp")):
                        checked += 1
                        reset = pins.get("RESET_B", ["?"])[0]
                        if constant(reset, drivers) != 1:
                            failures.append(f"{name.lstrip(chr(92))} drives {macro_name.lstrip(chr(92))}/{pin} and has RESET_B on {reset}")
                    elif not cell.startswith("sg13g2_tie"):
                        for in_pin, in_nets in pins.items():
                            if in_pin not in ("Q", "X", "Y", "Q_N"):
                                next_nets.extend(in_nets)
                pending = next_nets
                depth += 1
    for failure in failures:
        print(f"sram inputs: {failure}")
    if checked == 0:
        print("sram inputs: FAIL, no register found in front of the macro pins")
        return 1
    print(f"sram inputs: {checked} registers in front of the macro pins, {len(failures)} with a live reset")
    print(f"{1 if not failures else 0} passed, {1 if failures else 0} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
