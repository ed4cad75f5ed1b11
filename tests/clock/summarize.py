#!/usr/bin/env python3
"""Collect the rate switch runs: summarize.py WORK_DIR OFFSET..."""
import pathlib
import re
import sys

MIN_PHASE = 3.6
MAX_SWITCH = 8.0

work = pathlib.Path(sys.argv[1])
offsets = sys.argv[2:]
passed = 0
failed = 0
shortest = None
slowest = None

# GATED PROBES
# One flop behind each kind of clock gate, as the probe session chose them
gated = {}
listing = work / "gated_probes.txt"
for line in listing.read_text().splitlines() if listing.exists() else []:
    fields = line.split("\t")
    if len(fields) != 7 or fields[0] != "probe":
        print(f"rate switch: FAIL, unparsed line in {listing}: {line}")
        failed += 1
        continue
    _, kind, label, gate, pin, high, low = fields
    gated[f"{label} {pin}"] = {"kind": kind, "gate": gate, "high": None, "low": None, "runs": 0}
if not gated:
    print(f"rate switch: FAIL, no gated probes in {listing}")
    failed += 1

for run, offset in enumerate(offsets):
    log = work / f"run_{run}.log"
    text = log.read_text(errors="replace") if log.exists() else ""
    for line in text.splitlines():
        if line.startswith(("CHECK", "PHASES", "ERROR")):
            print(f"run {run}: {line}")
    checks = re.findall(r"^CHECK \S+(?: \d+ to \w+)? (PASS|FAIL)", text, re.M)
    summary = re.search(r"^SUMMARY offset \S+ shortest_phase_ns (\S+) switch_lr_cycles (\S+)$", text, re.M)
    closing = re.search(r"^rate switch at offset \S+: (\d+) passed, (\d+) failed$", text, re.M)
    # Every SDF entry must land, and no timing check may fire.
    errors = re.findall(r"^(?:Error|error|%Error|\S+: error|.*not applied|.*timing check|.*[Vv]iolation).*", text, re.M)
    if not summary or not closing or errors:
        print(f"run {run} (offset {offset}): FAIL, run incomplete, see {log}")
        for line in errors[:5]:
            print(f"  {line}")
        failed += 1
        continue
    run_passed = checks.count("PASS")
    run_failed = checks.count("FAIL")
    if run_passed != int(closing.group(1)) or run_failed != int(closing.group(2)) or run_passed + run_failed != 7:
        print(f"run {run} (offset {offset}): FAIL, {run_passed + run_failed} checks reported where 7 were expected")
        failed += 1
    for name, high, low in re.findall(r"^PHASES (.*): shortest high (\S+) ns, shortest low (\S+) ns$", text, re.M):
        if name in gated:
            probe = gated[name]
            probe["runs"] += 1
            probe["high"] = float(high) if probe["high"] is None else min(float(high), probe["high"])
            probe["low"] = float(low) if probe["low"] is None else min(float(low), probe["low"])
    phase = float(summary.group(1))
    cycles = float(summary.group(2))
    shortest = phase if shortest is None else min(shortest, phase)
    slowest = cycles if slowest is None else max(slowest, cycles)
    passed += run_passed
    failed += run_failed

for name, probe in gated.items():
    if probe["runs"] != len(offsets):
        print(f"rate switch: FAIL, gated probe {name} reported in {probe['runs']} of {len(offsets)} runs")
        failed += 1
        continue
    verdict = "PASS" if min(probe["high"], probe["low"]) >= MIN_PHASE else "FAIL"
    print(f"GATED {probe['kind']} {name} behind {probe['gate']}: shortest high {probe['high']:.4f} ns,"
          f" shortest low {probe['low']:.4f} ns, {verdict}")

if shortest is None or shortest >= 1.0e8:
    print("rate switch: FAIL, no phase measured")
    failed += 1
else:
    print(f"FIGURE shortest_phase_ns {shortest:.4f}")
    print(f"FIGURE switch_lr_cycles {slowest:.3f}")
    if shortest < MIN_PHASE or slowest > MAX_SWITCH:
        failed += 1
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
