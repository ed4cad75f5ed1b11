#!/usr/bin/env python3
import re
import sys


def main():
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    rows = []
    for block in pins.split("\n    - ")[1:]:
        name = block.split()[0]
        if "+ USE POWER" in block or "+ USE GROUND" in block:
            continue
        layer = re.search(r"\+ LAYER (\S+)", block).group(1)
        x, y = (int(v) for v in re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block).groups())
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        if distances[edge] > 2 * units:
            sys.exit(f"pin order: {name} is on no edge")
        rows.append((edge, x if edge in ("north", "south") else y, name, layer, x, y))
    # Along each edge: west and east from south to north, north and south from west to east.
    rows.sort()
    with open(sys.argv[2], "w") as out:
        out.write("pin,edge,layer,x_um,y_um\n")
        for edge, _, name, layer, x, y in rows:
            out.write(f"{name},{edge},{layer},{x / units:.3f},{y / units:.3f}\n")
    print(f"pin order: {len(rows)} signal pins")


if __name__ == "__main__":
    main()
