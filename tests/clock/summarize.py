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
    phase = float(summary.group(1))
    cycles = float(summary.group(2))
    shortest = phase if shortest is None else min(shortest, phase)
    slowest = cycles if slowest is None else max(slowest, cycles)
    passed += run_passed
    failed += run_failed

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
