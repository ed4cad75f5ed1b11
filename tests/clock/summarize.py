#!/usr/bin/env python3
"""Collect the rate switch runs: summarize.py WORK_DIR BAR_NS REQUIREMENT_NS OFFSET..."""
import pathlib
import re
import sys

MAX_SWITCH = 8.0

work = pathlib.Path(sys.argv[1])
bar = float(sys.argv[2])
requirement = float(sys.argv[3])
offsets = sys.argv[4:]
passed = 0
failed = 0
shortest = None
slowest = None
under_bar = 0
under_requirement = 0


def against_limits(phase):
    verdict = "PASS" if phase >= bar else "FAIL"
    met = "met" if phase >= requirement else "missed"
    return f"bar {bar:.3f} ns {verdict}, requirement {requirement:.3f} ns {met}"


# PROBES
# The scan mux output and the pins that the probe session chose
probes = {}
listing = work / "probes.txt"
for line in listing.read_text().splitlines() if listing.exists() else []:
    fields = line.split("\t")
    if len(fields) != 7 or fields[0] != "probe":
        print(f"rate switch: FAIL, unparsed line in {listing}: {line}")
        failed += 1
        continue
    _, kind, label, gate, pin, high, low = fields
    probes[f"{label} {pin}"] = {"kind": kind, "label": label, "gate": gate, "pin": pin,
                                "high": None, "low": None, "runs": 0}
if not probes:
    print(f"rate switch: FAIL, no probes in {listing}")
    failed += 1

# RUNS
for run, offset in enumerate(offsets):
    log = work / f"run_{run}.log"
    text = log.read_text(errors="replace") if log.exists() else ""
    for line in text.splitlines():
        if line.startswith(("CHECK", "PHASES", "ERROR")):
            print(f"run {run}: {line}")
    checks = re.findall(r"^CHECK \S+(?: \d+ to \w+)? (PASS|FAIL)", text, re.M)
    summary = re.search(r"^SUMMARY offset \S+ shortest_phase_ns (\S+) switch_lr_cycles (\S+)"
                        r" under_bar (\d+) under_requirement (\d+) bar_ns (\S+) requirement_ns (\S+)$", text, re.M)
    closing = re.search(r"^rate switch at offset \S+: (\d+) passed, (\d+) failed$", text, re.M)
    # Every SDF entry must land, and no timing check may fire.
    errors = re.findall(r"^(?:Error|error|%Error|\S+: error|.*not applied|.*timing check|.*[Vv]iolation).*", text, re.M)
    if not summary or not closing or errors:
        print(f"run {run} (offset {offset}): FAIL, run incomplete, see {log}")
        for line in errors[:5]:
            print(f"  {line}")
        failed += 1
        continue
    if abs(float(summary.group(5)) - bar) > 1e-6 or abs(float(summary.group(6)) - requirement) > 1e-6:
        print(f"run {run} (offset {offset}): FAIL, the bench took other phase limits")
        failed += 1
    run_passed = checks.count("PASS")
    run_failed = checks.count("FAIL")
    if run_passed != int(closing.group(1)) or run_failed != int(closing.group(2)) or run_passed + run_failed != 7:
        print(f"run {run} (offset {offset}): FAIL, {run_passed + run_failed} checks reported where 7 were expected")
        failed += 1
    for name, high, low in re.findall(r"^PHASES (.*): shortest high (\S+) ns, shortest low (\S+) ns$", text, re.M):
        if name in probes:
            probe = probes[name]
            probe["runs"] += 1
            probe["high"] = float(high) if probe["high"] is None else min(float(high), probe["high"])
            probe["low"] = float(low) if probe["low"] is None else min(float(low), probe["low"])
    phase = float(summary.group(1))
    cycles = float(summary.group(2))
    shortest = phase if shortest is None else min(shortest, phase)
    slowest = cycles if slowest is None else max(slowest, cycles)
    under_bar += int(summary.group(3))
    under_requirement += int(summary.group(4))
    passed += run_passed
    failed += run_failed

# VERDICTS
for probe in probes.values():
    if probe["runs"] != len(offsets):
        print(f"rate switch: FAIL, probe {probe['label']} {probe['pin']} reported in {probe['runs']}"
              f" of {len(offsets)} runs")
        failed += 1
        continue
    phase = min(probe["high"], probe["low"])
    behind = f" behind {probe['gate']}" if probe["gate"] != "-" else ""
    print(f"PROBE {probe['label']} ({probe['kind']}) {probe['pin']}{behind}: shortest high {probe['high']:.4f} ns,"
          f" shortest low {probe['low']:.4f} ns, {against_limits(phase)}")
    if phase < bar:
        failed += 1

if shortest is None or shortest >= 1.0e8:
    print("rate switch: FAIL, no phase measured")
    failed += 1
else:
    print(f"FIGURE shortest_phase_ns {shortest:.4f}")
    print(f"FIGURE phases_under_bar {under_bar}")
    print(f"FIGURE phases_under_requirement {under_requirement}")
    print(f"FIGURE switch_lr_cycles {slowest:.3f}")
    print(f"SHORTEST phase {shortest:.4f} ns: {against_limits(shortest)}")
    if shortest < bar or slowest > MAX_SWITCH:
        failed += 1
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
