# ============================================================================
# masks_case.py
# Writes the base, good and bad layouts of the masks check
# ============================================================================
#
# The base holds an Activ and GatPoly device outline, a Metal1 to Metal5
# wire stack with its vias, Metal2 fill and a Metal1 label, placed twice
# through a subcell. The good change adds a Metal2 wire and a Via1, as a
# metal-only change does. The bad change also adds a Metal5
# wire, and the unmapped one adds a shape on layer 250/0, which the kit
# does not name.
# Run with the klayout module:  $PYTHON_EXE masks_case.py OUTPUT_DIR

import os
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
METAL1 = (8, 0)
METAL1_TEXT = (8, 25)
VIA1 = (19, 0)
METAL2 = (10, 0)
METAL2_FILL = (10, 22)
METAL5 = (67, 0)
UNMAPPED = (250, 0)


def write(path, change):
    layout = db.Layout()
    layout.dbu = 0.001
    um = lambda value: int(round(value / layout.dbu))
    top = layout.create_cell("TOP")
    block = layout.create_cell("BLOCK")

    def box(cell, layer, x1, y1, x2, y2):
        cell.shapes(layout.layer(*layer)).insert(db.Box(um(x1), um(y1), um(x2), um(y2)))

    box(block, ACTIV, 0, 0, 4, 2)
    box(block, GATPOLY, 1.8, -0.5, 2.2, 2.5)
    box(block, METAL1, 0, 3, 10, 3.5)
    block.shapes(layout.layer(*METAL1_TEXT)).insert(db.Text("A", um(1), um(3.2)))
    box(block, METAL2, 0, 5, 10, 5.5)
    box(block, METAL5, 0, 9, 10, 10)
    for x in range(0, 10, 2):
        box(block, METAL2_FILL, x, 12, x + 1, 13)
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(um(20), 0)))

    if change in ("good", "bad", "unmapped"):
        box(top, METAL2, 0, 6, 10, 6.5)
        box(top, VIA1, 5, 3, 5.2, 3.2)
    if change == "bad":
        box(top, METAL5, 20, 11, 30, 11.5)
    if change == "unmapped":
        box(top, UNMAPPED, 0, 0, 1, 1)
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    for change in ("base", "good", "bad", "unmapped"):
        write(os.path.join(out, change + ".gds"), change)
        print(f"wrote {change}.gds")


if __name__ == "__main__":
    main()
