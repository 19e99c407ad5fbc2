# ============================================================================
# antenna_plate.py
# Writes the bad and good inputs of the strict antenna check
# ============================================================================
#
# Both layouts hold one sg13g2_inv_1 from the kit's cell library. The bad
# one joins a Metal1 plate of 40 x 40 um to the inverter's input pin: about
# 1,600 um2 of metal on a gate of 0.2418 um2, a ratio near 6,600 against
# the limit of 200, with no diode. The good one has the inverter alone.
# Run with the klayout module:  $PYTHON_EXE antenna_plate.py OUTPUT_DIR

import os
import sys

import klayout.db as db

METAL1 = (8, 0)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    library = os.path.join(os.environ["PDK_ROOT"],
                           "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    for name, plate in (("antenna_bad", True), ("antenna_good", False)):
        layout = db.Layout()
        layout.read(library)
        inverter = layout.cell("sg13g2_inv_1")
        if inverter is None:
            sys.exit("sg13g2_inv_1 not found in the cell library")
        top = layout.create_cell("TOP")
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
        if plate:
            metal1 = layout.layer(*METAL1)
            um = lambda value: int(round(value / layout.dbu))
            # Strip into the input pin (0.31 1.52 0.625 1.85 in the cell's
            # LEF), then the plate clear of the cell's rails
            top.shapes(metal1).insert(db.Box(um(-2.0), um(1.52), um(0.625), um(1.85)))
            top.shapes(metal1).insert(db.Box(um(-42.0), um(-18.0), um(-2.0), um(22.0)))
        # select_cell writes the top and the cells below it only
        options = db.SaveLayoutOptions()
        options.select_cell(top.cell_index())
        layout.write(os.path.join(out, name + ".gds"), options)
        print(f"wrote {name}.gds")


if __name__ == "__main__":
    main()
