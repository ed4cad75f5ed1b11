#!/usr/bin/env python3
"""Writes a copy of a netlist in which the register behind u_intake.wr_addr[3]
takes the crossing-side reset, as a bad input for check_sram_inputs.py."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
live = re.search(r"u_intake\.last_crossing_q\S*\s*\((?:(?!\);).)*?\.RESET_B\(([^)]+)\)", text, re.S)
if not live:
    sys.exit("break reset: no live reset found")
pattern = re.compile(r"(\\u_intake\.wr_addr\[3\]\S*\s*\((?:(?!\);).)*?\.RESET_B\()([^)]+)(\))", re.S)
text, count = pattern.subn(lambda m: m.group(1) + live.group(1) + m.group(3), text, count=1)
if count != 1:
    sys.exit("break reset: register of u_intake.wr_addr[3] not found")
open(target, "w").write(text)
