#!/usr/bin/env python3
"""Finds the cut point of the cone-entry write enable, and the control write, in a flat netlist."""
import re
import sys
from collections import defaultdict

sys.path.insert(0, "flow")
from netlist import read_netlist  # noqa: E402

OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbp|dll|dlh|slgcp|lgcp)|^RM_")

netlist_path, report_path = sys.argv[1:3]
ports, instances = read_netlist(netlist_path)

driver = {}
loads = defaultdict(list)
for name, (cell, pins) in instances.items():
    for pin, net in pins.items():
        if pin in OUTPUTS:
            driver[net] = name
        else:
            loads[net].append((name, pin))


def sequential(name):
    return bool(SEQUENTIAL.match(instances[name][0]))


def fanin(net):
    """Nets of the combinational cone that ends at net, net included."""
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        source = driver.get(current)
        if source is None or sequential(source):
            continue
        for pin, input_net in instances[source][1].items():
            if pin not in OUTPUTS:
                stack.append(input_net)
    return seen


def reached(net, cut=None):
    """Data pins of registers reached from net through gates, without passing cut."""
    pins = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen or current == cut:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            if sequential(name):
                pins.add((name, pin))
            else:
                for output_pin, output_net in instances[name][1].items():
                    if output_pin in OUTPUTS:
                        stack.append(output_net)
    return pins


def flops(prefix):
    found = sorted(name for name in instances if name.startswith(prefix) and sequential(name))
    if not found:
        sys.exit(f"find cut: FAIL, no register {prefix}* in {netlist_path}")
    return found


def q_net(prefix):
    names = flops(prefix)
    if len(names) != 1:
        sys.exit(f"find cut: FAIL, {len(names)} registers match {prefix}")
    return instances[names[0]][1]["Q"]


def earliest_dominator(targets, others, source):
    """The net nearest source through which every path from source to targets runs,
    that reaches targets alone and none of others."""
    target_pins = {(name, "D") for name in targets}
    cone = set()
    for name in targets:
        cone |= fanin(instances[name][1]["D"])
    other_cone = set()
    for name in others:
        other_cone |= fanin(instances[name][1]["D"])
    from_source = reached(source)
    if not target_pins <= from_source:
        sys.exit("find cut: FAIL, the packet valid register does not reach every target")
    candidates = []
    for net in cone - other_cone:
        if net == source or driver.get(net) is None:
            continue
        if reached(net) != target_pins:
            continue
        if reached(source, cut=net) & target_pins:
            continue
        candidates.append(net)
    if not candidates:
        return None, []
    # Dominators lie on one chain; the earliest has no other one in its cone.
    for net in candidates:
        if not any(other in fanin(net) for other in candidates if other != net):
            return net, candidates
    return None, candidates


cone_entries = flops("u_cone_table.entry_q")
control = flops("u_pkt_rx.k_minus1_q") + flops("u_pkt_rx.rate_q")
valid = q_net("u_pkt_rx.packet_valid_q")
packet_bit3 = q_net("u_pkt_rx.packet_q[3]")

cut, cut_candidates = earliest_dominator(cone_entries, control, valid)
control_write, control_candidates = earliest_dominator(control, cone_entries, valid)
if cut is None or control_write is None:
    sys.exit(f"find cut: FAIL, no single cut net (cone {cut_candidates}, control {control_candidates})")

# The shared write decode reaches both register groups, so it is never the cut.
control_cone = set()
for name in control:
    control_cone |= fanin(instances[name][1]["D"])
shared = sorted(net for net in fanin(cut) & control_cone if driver.get(net) and not sequential(driver[net]))
cut_driver = driver[cut]
lines = [
    f"netlist {netlist_path}",
    f"cone entries {len(cone_entries)}",
    f"control registers {len(control)}: {' '.join(control)}",
    f"cut {cut} driver {cut_driver} {instances[cut_driver][0]} "
    f"inputs {' '.join(f'{pin}={net}' for pin, net in instances[cut_driver][1].items() if pin not in OUTPUTS)}",
    f"cut loads {' '.join(f'{name}/{pin}' for name, pin in loads[cut])}",
    f"cut candidates {' '.join(sorted(cut_candidates))}",
    f"shared write decode {' '.join(shared)}",
    f"control_write {control_write} driver {driver[control_write]} {instances[driver[control_write]][0]}",
    f"control_write loads {' '.join(f'{name}/{pin}' for name, pin in loads[control_write])}",
    f"packet_bit3 {packet_bit3}",
]
with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
