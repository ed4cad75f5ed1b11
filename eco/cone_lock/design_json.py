#!/usr/bin/env python3
"""Writes the revision's design.json, with the sources, bench, model and specification in its patched copy."""
import json
import sys

source_json, source_dir, out_json = sys.argv[1:4]
design = json.load(open(source_json))


def moved(path):
    return f"{source_dir}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = moved(design[key])

with open(out_json, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
