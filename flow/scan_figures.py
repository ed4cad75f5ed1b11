#!/usr/bin/env python3
"""Scan chain figures of the final netlist, checked against the stitch order.

Usage: scan_figures.py NETLIST CHAIN_FILE OUT_FILE [LABEL]
"""
import collections
import os
import re
import sys

import analysis
from netlist import NetlistError, connectivity, pin_directions, read_netlist

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests"))
from level_settings import LevelError, level_lefs  # noqa: E402

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan"))
from make_flush_bench import check_chains, read_chains

FLOP = re.compile(r"^sg13g2_s?df")
INVERTING = re.compile(r"^sg13g2_inv_")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")


def fail(message):
    analysis.fail("scan figures", message)


def read_chain_file(path):
    """The stitch order, read and checked as the scan flush test reads it."""
    analysis.need("scan figures", path)
    chains = read_chains(path)
    check_chains(chains)
    return {index: chain["flops"] for index, chain in chains.items()}


def unit_of(name):
    return analysis.unit_of(name) or re.sub(r"\d+", "N", name.split(".")[0])


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: scan_figures.py NETLIST CHAIN_FILE OUT_FILE [LABEL]")
    netlist_path, chain_path, out_path = sys.argv[1:4]
    label = sys.argv[4] if len(sys.argv) == 5 else ""
    try:
        ports, instances = read_netlist(netlist_path)
        drivers, _ = connectivity(ports, instances, pin_directions(level_lefs()))
    except (NetlistError, LevelError) as error:
        fail(str(error))

    flops = {name for name, (cell, _) in instances.items() if FLOP.match(cell)}
    scan_flops = {name for name in flops if "SCD" in instances[name][1]}
    if not scan_flops:
        fail(f"{netlist_path} has no scan flop")

    # TRACE BACK FROM EACH SCAN INPUT
    # Every scan data pin must reach a flop output, a scan_in port or a tie cell
    # (a flop left off the chains, such as a spare) through buffers, inverters or
    # delay cells only.
    def source_of(net, where):
        inversions = 0
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                fail(f"{where}: net {net} has no driver")
            name, pin = driver
            if name == "PORT":
                return ("PORT", pin), inversions
            cell, pins = instances[name]
            if name in flops and pin == "Q":
                return (name, pin), inversions
            if TIE.match(cell):
                return ("TIE", name), inversions
            if pin in ("X", "Y") and set(pins) == {"A", pin}:
                inversions += bool(INVERTING.match(cell))
                net = pins["A"]
                continue
            fail(f"{where}: reached {cell} {name} pin {pin}, which is no chain element")
        fail(f"{where}: more than 64 cells between two chain elements")

    successor = {}
    heads = {}
    inverted = collections.Counter()
    tied = set()
    for flop in sorted(scan_flops):
        (source, pin), inversions = source_of(instances[flop][1]["SCD"], f"{flop}/SCD")
        if source == "TIE":
            tied.add(flop)
            continue
        key = pin if source == "PORT" else source
        if key in successor:
            fail(f"{key} feeds two scan inputs, {successor[key]} and {flop}")
        successor[key] = flop
        inverted[flop] = inversions
        if source == "PORT":
            found = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if not found:
                fail(f"{flop}/SCD is fed from port {pin}, not from scan_in")
            heads[int(found.group(1))] = flop

    # WALK EACH CHAIN
    traced = {}
    for index in sorted(heads):
        chain = [heads[index]]
        while chain[-1] in successor:
            chain.append(successor[chain[-1]])
            if len(chain) > len(scan_flops):
                fail(f"chain {index} loops")
        (tail, _), _ = source_of(f"scan_out[{index}]", f"scan_out[{index}]")
        if tail != chain[-1]:
            fail(f"chain {index} ends at {chain[-1]}, but scan_out[{index}] is driven by {tail}")
        traced[index] = chain
    on_chain = {flop for chain in traced.values() for flop in chain}
    loose = sorted(scan_flops - on_chain - tied)
    if loose:
        fail(f"{len(loose)} scan flops lie on no chain that starts at scan_in, such as {loose[0]}")

    # The traced order is kept in the chain file's format, so that it can be compared
    # with the stitch order of another run.
    traced_path = os.path.splitext(out_path)[0] + "_traced_chains.txt"
    os.makedirs(os.path.dirname(os.path.abspath(out_path)), exist_ok=True)
    with open(traced_path, "w") as out:
        for index, chain in sorted(traced.items()):
            out.write(f"chain {index} {len(chain)}\n" + "".join(f"{flop}\n" for flop in chain))

    # COMPARE WITH THE STITCH ORDER
    stitched = read_chain_file(chain_path)
    if sorted(stitched) != sorted(traced):
        fail(f"the chain file lists chains {sorted(stitched)}, the netlist has {sorted(traced)}")
    for index, chain in traced.items():
        if stitched[index] != chain:
            position = next((step for step, (a, b) in enumerate(zip(stitched[index], chain)) if a != b),
                            min(len(chain), len(stitched[index])))
            fail(f"chain {index} differs from the chain file at position {position} (netlist order in {traced_path})")

    # FIGURES
    lengths = [len(chain) for chain in traced.values()]
    unscanned = collections.Counter(unit_of(name) for name in flops - on_chain)
    lines = [f"Scan chains of {netlist_path}" + (f", {label}" if label else ""),
             f"stitch order {chain_path}: the same order as the netlist",
             "",
             f"{'chain':>5} {'in':>11} {'out':>12} {'flops':>6} {'inverters':>9}  units (flops)"]
    for index, chain in sorted(traced.items()):
        units = collections.Counter(unit_of(flop) for flop in chain)
        listed = ", ".join(f"{unit} {count}" for unit, count in units.most_common(4))
        if len(units) > 4:
            listed += f", {len(units) - 4} more"
        inversions = sum(inverted[flop] for flop in chain)
        lines.append(f"{index:5d} {f'scan_in[{index}]':>11} {f'scan_out[{index}]':>12} {len(chain):6d} "
                     f"{inversions:9d}  {listed}")
    lines += ["",
              f"chains {len(traced)}, length {min(lengths)} to {max(lengths)}, mean {sum(lengths) / len(lengths):.1f}",
              f"flops {len(flops)}, on a chain {len(on_chain)} ({100.0 * len(on_chain) / len(flops):.2f}%), "
              f"on no chain {len(flops) - len(on_chain)}"]
    for group, count in sorted(unscanned.items()):
        lines.append(f"  not on a chain: {group} {count}")
    if tied:
        lines.append(f"  of these, scan input tied: {len(tied)}")
    open(out_path, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
