#!/usr/bin/env python3
"""Write a copy of the netlist with the reset of one register tied high, as a bad input
for the four-state check.

Usage: cut_reset.py NETLIST OUT_NETLIST [INSTANCE]
"""
import re
import sys


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.strip())
    instance = sys.argv[3] if len(sys.argv) > 3 else "u_pkt_rx.pkt_ready_q$_DFF_PN0_"
    with open(sys.argv[1]) as stream:
        text = stream.read()
    start = text.find("\\" + instance + " ")
    if start < 0:
        sys.exit(f"instance {instance} not found in the netlist")
    end = text.index(");", start) + 2
    cell = text[start:end]
    match = re.search(r"\.RESET_B\(\s*(.*?)\s*\)\s*[,)]", cell, re.S)
    if not match:
        sys.exit(f"instance {instance} has no RESET_B pin")
    cell = cell[:match.start(1)] + "1'b1" + cell[match.end(1):]
    with open(sys.argv[2], "w") as stream:
        stream.write(text[:start] + cell + text[end:])
    print(f"reset of {instance} cut: RESET_B was {match.group(1)}, now tied high")


if __name__ == "__main__":
    main()
