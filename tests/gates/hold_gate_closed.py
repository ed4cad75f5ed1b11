#!/usr/bin/env python3
"""Copy the RTL with the clock gate of one register group held closed, as a bad input
for the gate check.

Usage: hold_gate_closed.py RTL_DIR OUT_DIR FILE BLOCK INDEX
(for example ssu_cone_table.sv g_entry 5 for cone entry 5)
"""
import pathlib
import re
import shutil
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__.strip())
    source = pathlib.Path(sys.argv[1])
    target = pathlib.Path(sys.argv[2])
    file_name, block, index = sys.argv[3], sys.argv[4], int(sys.argv[5])
    target.mkdir(parents=True, exist_ok=True)
    for path in sorted(source.glob("*.sv")):
        shutil.copyfile(path, target / path.name)

    unit = target / file_name
    if not unit.is_file():
        sys.exit(f"{unit}: no such RTL file")
    text = unit.read_text()
    loops = list(re.finditer(r"for\s*\(\s*genvar\s+(\w+)\s*=[^)]*\)\s*begin\s*:\s*" + re.escape(block) + r"\b", text))
    if len(loops) != 1:
        sys.exit(f"{unit}: {len(loops)} generate loops named {block}, expected one")
    genvar = loops[0].group(1)
    gate = re.compile(r"ssu_clk_gate\s+u_clk_gate\s*\(")
    found = gate.search(text, loops[0].end())
    if not found:
        sys.exit(f"{unit}: no gate u_clk_gate in {block}")
    enable = re.compile(r"\.enable\s*\(")
    pin = enable.search(text, found.end())
    if not pin:
        sys.exit(f"{unit}: the gate in {block} has no enable pin")

    # The enable's expression ends at the bracket that closes the pin.
    depth = 1
    end = pin.end()
    while depth:
        if end >= len(text):
            sys.exit(f"{unit}: the enable of the gate in {block} is not closed")
        depth += {"(": 1, ")": -1}.get(text[end], 0)
        end += 1
    expression = text[pin.end():end - 1].strip()
    text = text[:pin.end()] + f"({expression}) & ({genvar} != {index})" + text[end - 1:]
    unit.write_text(text)
    print(f"gate {block}[{index}].u_clk_gate held closed in {unit}: enable ({expression}) & ({genvar} != {index})")


if __name__ == "__main__":
    main()
