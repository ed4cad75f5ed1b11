#!/usr/bin/env python3
"""Write a small layout that the kit's antenna deck passes and a strict one must not.

Two inverters of the kit stand 20 um apart. The input of the first carries a
Metal1 wire of about 150 um2, over 600 times its gate area (0.2418 um2), and
that wire reaches the output of the second, its only diffusion, through Metal2
alone. While Metal1 is etched the gate has no diode; the kit's deck sees the
diffusion on the net and passes it.

The cell is read from the kit at run time and the layout is written to the
build folder.

usage: jumper_case.py KIT_CELL_GDS OUT_GDS
"""
import sys

import klayout.db as db

CELL = "sg13g2_inv_1"
METAL1, VIA1, METAL2 = (8, 0), (19, 0), (10, 0)
# Pin rectangles of sg13g2_inv_1 in the kit's abstract, in um.
PIN_A = (0.31, 1.52, 0.625, 1.85)
PIN_Y = (0.855, 0.61, 1.085, 3.175)
SECOND_X = 20.0


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    kit_gds, out_gds = sys.argv[1], sys.argv[2]
    kit = db.Layout()
    kit.read(kit_gds)
    source = kit.cell(CELL)
    if source is None:
        sys.exit(f"jumper case: FAIL, no cell {CELL} in {kit_gds}")
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell("jumper")
    inverter = layout.create_cell(CELL)
    inverter.copy_tree(source)
    for x in (0.0, SECOND_X):
        top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(x, 0.0)))

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))

    # Metal1 antenna on the first input: out of the cell to the west, then down,
    # clear of the supply rails, which end at the cell's edge.
    box(METAL1, -5.5, PIN_A[1] + 0.03, PIN_A[2] - 0.1, PIN_A[3] - 0.03)
    box(METAL1, -5.5, -300.0, -5.0, PIN_A[3] - 0.03)
    # Metal2 jumper from the antenna to the second inverter's output.
    jump_y1, jump_y2 = 1.0, 1.19
    box(VIA1, -5.4, jump_y1, -5.21, jump_y2)
    box(METAL2, -5.5, jump_y1 - 0.1, SECOND_X + PIN_Y[2], jump_y2 + 0.1)
    box(VIA1, SECOND_X + PIN_Y[0] + 0.02, jump_y1, SECOND_X + PIN_Y[0] + 0.21, jump_y2)
    layout.write(out_gds)
    print(f"jumper case: {out_gds}, top cell jumper, Metal1 antenna about "
          f"{0.5 * 301.8 + 5.6 * 0.27:.0f} um2 on a gate of 0.2418 um2")


if __name__ == "__main__":
    main()
