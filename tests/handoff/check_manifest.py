#!/usr/bin/env python3
import csv
import hashlib
import sys
from pathlib import Path

handoff_dir = Path(sys.argv[1])
expected = set(sys.argv[2:])
manifest = handoff_dir / "manifest.csv"
if not manifest.is_file():
    sys.exit(f"check manifest: no {manifest}")
rows = list(csv.DictReader(open(manifest, newline="")))
failures = 0
for row in rows:
    path = handoff_dir / row["file"]
    if not path.is_file():
        print(f"FAIL {row['file']} is listed but missing")
        failures += 1
        continue
    digest = hashlib.sha256(path.read_bytes()).hexdigest()
    if digest != row["sha256"] or path.stat().st_size != int(row["bytes"]):
        print(f"FAIL {row['file']} differs from its manifest entry")
        failures += 1
    if not row["command"] or not row["commit"] or not row["rests_on"]:
        print(f"FAIL {row['file']} has no command, commit or basis in the manifest")
        failures += 1
listed = {row["file"] for row in rows}
for path in sorted(handoff_dir.iterdir()):
    if path.name != manifest.name and path.name not in listed:
        print(f"FAIL {path.name} is not in the manifest")
        failures += 1

# Where the views are named, the folder must hold exactly those.
if expected:
    present = {path.name for path in handoff_dir.iterdir() if path.name != manifest.name}
    for name in sorted(expected - present):
        print(f"FAIL the view {name} is missing")
        failures += 1
    for name in sorted(present - expected):
        print(f"FAIL {name} is no view of the hand-off")
        failures += 1
commits = sorted({f"{row['commit'][:12]} ({row['tree']})" for row in rows})
print(f"manifest: {len(rows)} views, commits {', '.join(commits)}")
if failures or not rows:
    print(f"check manifest: {failures} problems")
    sys.exit(1)
print(f"check manifest: every file in {handoff_dir} is listed with its checksum")
