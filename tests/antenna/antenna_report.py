#!/usr/bin/env python3
"""Read one antenna run: its marker database and its log.

The run counts only when the log shows the layout read (a positive polygon
count) and the last rule reached, and the database lists the rule categories.
Anything else fails: a missing or unparsed file is never taken as no markers.

usage: antenna_report.py LABEL LYRDB LOG [--expect-rule RULE]
Without --expect-rule, any marker fails. With it, the run passes only when
that rule has a marker (a bad input that must be caught).
"""
import collections
import re
import sys
import xml.etree.ElementTree as ET

MIN_RULES = 30
LAST_RULE = "Executing rule Ant.i"


def fail(label, message):
    print(f"antenna {label}: FAIL, {message}")
    sys.exit(1)


def main():
    args = sys.argv[1:]
    expect = None
    if "--expect-rule" in args:
        at = args.index("--expect-rule")
        expect = args[at + 1]
        del args[at:at + 2]
    if len(args) != 3:
        sys.exit(__doc__)
    label, lyrdb, log = args
    try:
        log_text = open(log).read()
    except OSError as error:
        fail(label, f"no log: {error}")
    match = re.search(r"Total no\. of polygons in the design is (\d+)", log_text)
    if not match or int(match.group(1)) == 0:
        fail(label, f"the log {log} shows no layout read")
    if LAST_RULE not in log_text:
        fail(label, f"the log {log} stops before the last rule")
    try:
        root = ET.parse(lyrdb).getroot()
    except (OSError, ET.ParseError) as error:
        fail(label, f"marker database unreadable: {error}")
    rules = [cat.findtext("name") for cat in root.iter("category")]
    if len(rules) < MIN_RULES:
        fail(label, f"{len(rules)} rule categories in {lyrdb}, expected at least {MIN_RULES}")
    markers = collections.Counter()
    for item in root.iter("item"):
        name = item.findtext("category")
        if name is None:
            fail(label, f"a marker without a rule in {lyrdb}")
        markers[name.strip("'")] += 1
    total = sum(markers.values())
    polygons = int(match.group(1))
    listed = ", ".join(f"{rule} {count}" for rule, count in sorted(markers.items())) or "none"
    print(f"antenna {label}: {polygons} polygons read, {len(rules)} rules, {total} markers ({listed})")
    if expect is None:
        if total:
            fail(label, f"{total} markers")
        print(f"antenna {label}: PASS")
    else:
        if markers.get(expect, 0) == 0:
            fail(label, f"no marker of {expect} on a bad input")
        print(f"antenna {label}: PASS, {expect} caught")


if __name__ == "__main__":
    main()
