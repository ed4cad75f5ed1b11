#!/usr/bin/env python3
import csv
import fnmatch
import hashlib
import json
import subprocess
import sys
from pathlib import Path

ESTIMATE = ("estimate: the kit flow's one set of extraction rules, the same wires at every corner, "
            "and the SRAM timing of its Liberty")

# CONTENTS AND BASIS OF EACH VIEW
CORE_CLOCKS = {"hr": "clk_hr", "lr": "clk_lr", "shift": "clk_scan"}
VIEWS = [
    ("ssu.gds", "layout, standard cells and SRAMs merged", "routed layout; cell and SRAM layouts of the PDK"),
    ("ssu.lef", "abstract: outline, pins, supply stripes, blockages", "routed layout"),
    *[(f"ssu_{mode}_*.lib", f"timing view of mode {mode} at one corner, core ports related to {clock}, "
       "drivers on the ports left out", ESTIMATE) for mode, clock in CORE_CLOCKS.items()],
    ("ssu_*.spef", "parasitics at one corner", ESTIMATE),
    ("ssu_*.sdc", "constraints of one mode, port budgets against this layout's clock arrivals",
     "constraints/ with clock arrivals at all three corners; " + ESTIMATE),
    ("ssu.v", "netlist for timing and equivalence: fill cells left out, tie cells and antenna diodes kept",
     "routed layout"),
    ("ssu_physical.v", "netlist of every instance with its supply pins, fill cells included", "routed layout"),
    ("ssu_pins.csv", "pin order: edge, layer and centre of every signal pin", "routed layout"),
    ("ssu_scan_chains.txt", "scan chains: the flops of each chain from scan_in to scan_out", "routed layout"),
    ("ssu_timing.txt", "timing summary by mode and corner", ESTIMATE),
]
COLUMNS = ["file", "bytes", "sha256", "contents", "rests_on", "command", "commit", "tree", "source"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


# RECORD
# Each rule records, for every file it makes, the command it ran with the commit and
# the state of the work tree at that moment, since make may rebuild only some of the
# views later.
def record(records_dir, source, command, files):
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    made = {
        "command": command,
        "commit": git("rev-parse", "HEAD").strip(),
        "tree": "clean" if not changed else f"{len(changed)} files changed",
        "source": f"{source} {sha256(source)[:16]}",
    }
    records_dir = Path(records_dir)
    records_dir.mkdir(parents=True, exist_ok=True)
    for file in files:
        entry = dict(made, sha256=sha256(file))
        (records_dir / f"{Path(file).name}.json").write_text(json.dumps(entry, indent=1) + "\n")


# MANIFEST
# The folder holds the listed views and nothing else. A file that is no longer a view,
# such as one of an earlier naming, is removed, so that the chip top cannot pick it up.
def write(handoff_dir, records_dir, views):
    handoff_dir, records_dir = Path(handoff_dir), Path(records_dir)
    for path in sorted(handoff_dir.iterdir()):
        if path.name != "manifest.csv" and path.name not in views:
            path.unlink()
            print(f"manifest: removed {path}, which is no view of the hand-off")
    rows = []
    for name in sorted(views):
        path = handoff_dir / name
        if not path.is_file():
            sys.exit(f"manifest: {path} is missing")
        record_file = records_dir / f"{name}.json"
        if not record_file.is_file():
            sys.exit(f"manifest: {path} was made by no recorded command")
        entry = json.loads(record_file.read_text())
        actual = sha256(path)
        if actual != entry["sha256"]:
            sys.exit(f"manifest: {path} changed after the command that made it")
        described = [view for view in VIEWS if fnmatch.fnmatch(name, view[0])]
        if not described:
            sys.exit(f"manifest: {path} is no known view")
        _, contents, rests_on = described[0]
        rows.append([name, path.stat().st_size, actual, contents, rests_on,
                     entry["command"], entry["commit"], entry["tree"], entry["source"]])
    for pattern, _, _ in VIEWS:
        if not any(fnmatch.fnmatch(row[0], pattern) for row in rows):
            sys.exit(f"manifest: no view matches {pattern} in {handoff_dir}")
    with open(handoff_dir / "manifest.csv", "w", newline="") as channel:
        writer = csv.writer(channel)
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    print(f"manifest: {len(rows)} views in {handoff_dir}/manifest.csv")


if __name__ == "__main__":
    if len(sys.argv) >= 6 and sys.argv[1] == "record":
        record(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
    elif len(sys.argv) >= 5 and sys.argv[1] == "write":
        write(sys.argv[2], sys.argv[3], sys.argv[4:])
    else:
        sys.exit("usage: manifest.py record RECORDS SOURCE COMMAND FILE... | write HANDOFF RECORDS VIEW...")
