#!/usr/bin/env python3
"""Write a copy of a stitched netlist with one scan chain broken, as a bad input for the flush.

Usage: break_chain.py NETLIST CHAIN_FILE OUT_NETLIST [CHAIN [PLACE]]

The flop at PLACE of CHAIN (default chain 4, place 100) is bypassed: the next flop's SCD
takes the net on its own SCD, so the chain is one flop short.
"""
import re
import sys


def chain_flops(path, wanted):
    flops = []
    current = None
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            header = re.fullmatch(r"chain (\d+) (\d+)", line)
            if header:
                current = int(header.group(1))
            elif line and current == wanted:
                flops.append(line)
    return flops


def instance_span(text, name):
    start = text.find("\\" + name + " ")
    if start < 0:
        sys.exit(f"instance {name} not found in the netlist")
    return start, text.index(");", start) + 2


def scan_data_net(statement, name):
    match = re.search(r"\.SCD\(\s*(.*?)\s*\)\s*[,)]", statement, re.S)
    if not match:
        sys.exit(f"instance {name} has no SCD connection")
    return match


def main():
    if len(sys.argv) not in (4, 5, 6):
        sys.exit(__doc__.strip())
    netlist, chain_file, out = sys.argv[1:4]
    chain = int(sys.argv[4]) if len(sys.argv) > 4 else 4
    place = int(sys.argv[5]) if len(sys.argv) > 5 else 100
    flops = chain_flops(chain_file, chain)
    if place + 1 >= len(flops):
        sys.exit(f"chain {chain} has only {len(flops)} flops")

    with open(netlist) as stream:
        text = stream.read()
    start, end = instance_span(text, flops[place])
    bypass_net = scan_data_net(text[start:end], flops[place]).group(1)
    start, end = instance_span(text, flops[place + 1])
    statement = text[start:end]
    match = scan_data_net(statement, flops[place + 1])
    statement = statement[:match.start(1)] + bypass_net + statement[match.end(1):]
    with open(out, "w") as stream:
        stream.write(text[:start] + statement + text[end:])
    print(f"chain {chain}: flop {place} ({flops[place]}) bypassed")


if __name__ == "__main__":
    main()
