#!/usr/bin/env python3
"""Copy the RTL with the clock gate of one engine held open, as a bad input for the
gate check.

Usage: hold_gate_open.py RTL_DIR OUT_DIR [ENGINE]
"""
import pathlib
import re
import shutil
import sys


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.strip())
    source = pathlib.Path(sys.argv[1])
    target = pathlib.Path(sys.argv[2])
    engine = int(sys.argv[3]) if len(sys.argv) > 3 else 1
    target.mkdir(parents=True, exist_ok=True)
    for path in sorted(source.glob("*.sv")):
        shutil.copyfile(path, target / path.name)

    top = target / "ssu.sv"
    text = top.read_text()
    enable = re.compile(r"(\.enable\s*\()(engine_next\[e\] \| engine_active\[e\])(\))")
    found = enable.findall(text)
    if len(found) != 1:
        sys.exit(f"{top}: {len(found)} engine gate enables found, expected one")
    text = enable.sub(rf"\1\2 | (e == {engine})\3", text)
    top.write_text(text)
    print(f"gate of engine {engine} held open in {top}")


if __name__ == "__main__":
    main()
