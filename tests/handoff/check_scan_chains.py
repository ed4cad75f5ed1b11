#!/usr/bin/env python3
import re
import sys

netlist_file, chain_file, cell_lef_file = sys.argv[1:4]
failures = []


def miss(text):
    failures.append(text)
    if len(failures) <= 10:
        print(f"FAIL {text}")


# PIN DIRECTIONS OF THE CELLS
directions = {}
macro = pin = None
for line in open(cell_lef_file):
    words = line.split()
    if words[:1] == ["MACRO"]:
        macro = words[1]
        directions[macro] = {}
    elif words[:1] == ["PIN"] and macro:
        pin = words[1]
    elif words[:1] == ["DIRECTION"] and macro and pin:
        directions[macro][pin] = words[1]
    elif words[:1] == ["USE"] and words[1] in ("POWER", "GROUND") and macro and pin:
        directions[macro].pop(pin, None)
        pin = None
if not directions:
    sys.exit(f"check scan chains: no cells in {cell_lef_file}")

# NETLIST
text = open(netlist_file).read()
ports = {}
cells = {}
pins = {}
drivers = {}
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
for statement in text.split(";"):
    statement = statement.strip()
    declaration = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
    if declaration:
        direction, high, low, name = declaration.groups()
        ports[name] = (direction, int(high) - int(low) + 1 if high else None)
        continue
    instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
    if not instance or instance.group(1) in ("module", "input", "output", "wire"):
        continue
    cell, name, body = instance.groups()
    name = name.lstrip("\\")
    connections = {pin: net.lstrip("\\") for pin, net in pin_pattern.findall(body)}
    cells[name] = cell
    pins[name] = connections
    for pin, net in connections.items():
        if directions.get(cell, {}).get(pin) == "OUTPUT" and net:
            drivers[net] = (name, pin)
if not cells:
    sys.exit(f"check scan chains: no instances read from {netlist_file}")

# CHAIN FILE
chains = []
for number, line in enumerate(open(chain_file), 1):
    words = line.split()
    if not words:
        continue
    if words[0] == "chain":
        if len(words) != 3 or int(words[1]) != len(chains):
            sys.exit(f"check scan chains: {chain_file}:{number}: unparsed or out-of-order header '{line.strip()}'")
        chains.append((int(words[2]), []))
    elif len(words) == 1 and chains:
        chains[-1][1].append(words[0])
    else:
        sys.exit(f"check scan chains: {chain_file}:{number}: unparsed line '{line.strip()}'")
if not chains:
    sys.exit(f"check scan chains: no chain in {chain_file}")
for index, (length, flops) in enumerate(chains):
    if length != len(flops):
        miss(f"chain {index} has {len(flops)} flops, its header says {length}")
seen = {}
for index, (_, flops) in enumerate(chains):
    for flop in flops:
        if flop in seen:
            miss(f"{flop} is in chain {seen[flop]} and chain {index}")
        seen[flop] = index
        if flop not in cells:
            miss(f"{flop} of chain {index} is no instance of the netlist")
        elif "SCD" not in pins[flop]:
            miss(f"{flop} of chain {index} is a {cells[flop]}, which has no scan input")
for port in ("scan_in", "scan_out"):
    if ports.get(port, (None, None))[1] != len(chains):
        miss(f"the netlist's {port} has {ports.get(port, (None, None))[1]} bits for {len(chains)} chains")


# LINKS
# A link may pass buffers, delay cells and pairs of inverters, every cell with one input
# and one output, and must end on a flop's Q or a scan input port.
def source_of(net):
    inverted = False
    while net in drivers:
        name, pin = drivers[net]
        cell = cells[name]
        if pin == "Q" and "SCD" in pins[name]:
            return name, inverted
        inputs = [pin for pin, direction in directions.get(cell, {}).items() if direction == "INPUT"]
        outputs = [pin for pin, direction in directions.get(cell, {}).items() if direction == "OUTPUT"]
        if len(inputs) != 1 or len(outputs) != 1:
            return f"{cell} {name}", inverted
        inverted ^= "inv" in cell
        net = pins[name].get(inputs[0])
    return net, inverted


linked = 0
for index, (_, flops) in enumerate(chains):
    expected = f"scan_in[{index}]"
    for flop in flops:
        if flop in pins and "SCD" in pins[flop]:
            found, inverted = source_of(pins[flop]["SCD"])
            if found != expected or inverted:
                miss(f"scan input of {flop} (chain {index}) comes from {found}{' inverted' if inverted else ''}, "
                     f"not from {expected}")
            else:
                linked += 1
        expected = flop
    found, inverted = source_of(f"scan_out[{index}]")
    if found != expected or inverted:
        miss(f"scan_out[{index}] comes from {found}{' inverted' if inverted else ''}, not from {expected}")
    else:
        linked += 1

flop_count = sum(len(flops) for _, flops in chains)
print(f"chains: {len(chains)} chains of {' '.join(str(len(flops)) for _, flops in chains)} flops, "
      f"{linked} of {flop_count + len(chains)} links traced in the netlist")
if failures:
    if len(failures) > 10:
        print(f"FAIL {len(failures) - 10} more misses, not printed")
    print(f"check scan chains: {len(failures)} mismatches")
    sys.exit(1)
print(f"check scan chains: {chain_file} matches {netlist_file}")
