# ============================================================================
# spares_case.py
# Writes the base, good and bad databases of the spares check
# ============================================================================
#
# Four inverters stand in a row at x = 0, 100, 200 and 300 um, with spare
# group a at x = 20 um and group b at x = 220 um, each an inverter and a
# NAND with their inputs on a tie cell. The good change uses group b's
# inverter, so its NAND still lies within 150 um of every cell. The bad
# change uses all of group b, which leaves the cells from x = 200 um on
# beyond the reach of group a.
# Run with OpenROAD's Python:  openroad -python -exit spares_case.py OUTPUT_DIR

import os
import sys

import odb

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef")


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    database = odb.dbDatabase.create()
    odb.read_lef(database, os.path.join(KIT, "sg13g2_tech.lef"))
    odb.read_lef(database, os.path.join(KIT, "sg13g2_stdcell.lef"))
    chip = odb.dbChip_create(database, database.getTech())
    block = odb.dbBlock_create(chip, "spares_case")
    microns = database.getTech().getDbUnitsPerMicron()
    block.setDieArea(odb.Rect(0, 0, 400 * microns, 60 * microns))

    def place(name, master, x):
        inst = odb.dbInst_create(block, database.findMaster(master), name)
        inst.setLocation(int(x * microns), 20 * microns)
        inst.setPlacementStatus("PLACED")
        return inst

    def connect(inst, pin, net_name):
        net = block.findNet(net_name) or odb.dbNet_create(block, net_name)
        inst.findITerm(pin).connect(net)

    # Logic row, each inverter driving the next
    logic = [place(f"logic_{index}", "sg13g2_inv_1", 100 * index) for index in range(4)]
    for index, inst in enumerate(logic):
        connect(inst, "A", f"logic_net{index}")
        if index + 1 < len(logic):
            connect(inst, "Y", f"logic_net{index + 1}")

    # Spare groups
    for group, x in (("a", 20), ("b", 220)):
        tie = place(f"spare_{group}_tie0", "sg13g2_tielo", x)
        connect(tie, "L_LO", f"spare_{group}_low0")
        inverter = place(f"spare_{group}_sg13g2_inv_2", "sg13g2_inv_2", x + 5)
        connect(inverter, "A", f"spare_{group}_low0")
        nand = place(f"spare_{group}_sg13g2_nand2_2", "sg13g2_nand2_2", x + 10)
        connect(nand, "A", f"spare_{group}_low0")
        connect(nand, "B", f"spare_{group}_low0")
    odb.write_db(database, os.path.join(out, "base.odb"))

    # Good change: group b's inverter buffers logic_3's input
    inverter = block.findInst("spare_b_sg13g2_inv_2")
    connect(inverter, "A", "logic_net3")
    logic[3].findITerm("A").disconnect()
    connect(inverter, "Y", "eco_net0")
    connect(logic[3], "A", "eco_net0")
    odb.write_db(database, os.path.join(out, "good.odb"))

    # Bad change: group b's NAND too
    nand = block.findInst("spare_b_sg13g2_nand2_2")
    nand.findITerm("A").disconnect()
    nand.findITerm("B").disconnect()
    connect(nand, "A", "logic_net2")
    connect(nand, "B", "logic_net2")
    connect(nand, "Y", "eco_net1")
    logic[2].findITerm("A").disconnect()
    connect(logic[2], "A", "eco_net1")
    odb.write_db(database, os.path.join(out, "bad.odb"))
    print("wrote base.odb, good.odb and bad.odb")


if __name__ == "__main__":
    main()
