#!/usr/bin/env python3
"""Writes the timing summary for the chip top from a sign-off report: the worst
slack of each check in each mode and corner, with its path."""
import json
import sys


def main():
    report = json.load(open(sys.argv[1]))
    slack = report["checks"].get("slack")
    if not slack or not slack.get("items"):
        sys.exit("timing summary: the report has no slack check")
    rows = []
    for item in slack["items"]:
        check, mode, corner = item["name"].split("/")
        value, _, rest = item["text"].partition(" ns ")
        path = rest.split("), ", 1)[-1]
        rows.append((mode, corner, check, float(value), path, item["status"]))
    with open(sys.argv[2], "w") as out:
        out.write(f"Timing summary of {report['name']}, sign-off verdict {report['verdict']}\n")
        out.write(f"{'mode':6} {'corner':16} {'check':14} {'slack ns':>9}  path\n")
        for mode, corner, check, value, path, status in sorted(rows):
            out.write(f"{mode:6} {corner:16} {check:14} {value:9.3f}  {path}\n")
    print(f"timing summary: {len(rows)} rows")


if __name__ == "__main__":
    main()
