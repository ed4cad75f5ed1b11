#!/usr/bin/env python3
"""Copy an SDF without the CELL entries of the named cell types: drop_cells.py IN OUT TYPE..."""
import sys

source, target = sys.argv[1:3]
dropped_types = set(sys.argv[3:])
kept = []
dropped = 0
block = None
depth = 0
with open(source) as stream:
    for line in stream:
        if block is None and line.strip() == "(CELL":
            block = [line]
            depth = 1
            continue
        if block is None:
            kept.append(line)
            continue
        block.append(line)
        depth += line.count("(") - line.count(")")
        if depth == 0:
            celltype = next((l.split('"')[1] for l in block if "CELLTYPE" in l), "")
            if celltype in dropped_types:
                dropped += 1
            else:
                kept.extend(block)
            block = None
if block is not None:
    sys.exit(f"{source}: unterminated CELL entry")
with open(target, "w") as stream:
    stream.writelines(kept)
print(f"SDF: {dropped} cell entries of {' '.join(sorted(dropped_types))} left out")
