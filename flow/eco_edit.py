# ============================================================================
# eco_edit.py
# Netlist edits of a metal-only change on a routed database
# ============================================================================

import argparse
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from wires import wire_shapes  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--connections", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--changed", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.base)
block = db.getChip().getBlock()

insts = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
nets = {net.getName().replace("\\", ""): net for net in block.getNets()}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

rows = []
for line in open(args.connections):
    line = line.split("#")[0].strip()
    if line:
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"eco_edit: unreadable row: {line}")
        rows.append(fields)

changed = {}
errors = 0
for inst_name, pin, net_name in rows:
    inst = insts.get(inst_name)
    if inst is None:
        print(f"eco_edit: no instance {inst_name}")
        errors += 1
        continue
    iterm = inst.findITerm(pin)
    if iterm is None:
        print(f"eco_edit: {inst_name} has no pin {pin}")
        errors += 1
        continue

    net = nets.get(net_name)
    if net is None:
        if not net_name.startswith("eco1_"):
            print(f"eco_edit: no net {net_name}")
            errors += 1
            continue
        net = odb.dbNet_create(block, net_name)
        net.setSigType("SIGNAL")
        nets[net_name] = net

    # Spare cells and their tie nets are kept from the flow's repairs by
    # dont_touch, which is lifted for the edit alone
    old = iterm.getNet()
    if old is not None and old.getSigType() in ("POWER", "GROUND"):
        print(f"eco_edit: {inst_name}/{pin} is a supply pin")
        errors += 1
        continue
    held = [item for item in (inst, old, net) if item is not None and item.isDoNotTouch()]
    for item in held:
        item.setDoNotTouch(False)
    if old is not None:
        changed[old.getName()] = old
        iterm.disconnect()
    iterm.connect(net)
    for item in held:
        item.setDoNotTouch(True)
    changed[net.getName()] = net
    print(f"connect {inst_name}/{pin}: {old.getName() if old else '-'} -> {net.getName()}")

if errors:
    sys.exit(f"eco_edit: {errors} rows failed")

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

# Every changed net is routed again, so its old wire goes. A net with
# special wiring or with a wire above Metal4 cannot be rerouted within the
# change's masks.
for name, net in sorted(changed.items()):
    if net.getSWires():
        sys.exit(f"eco_edit: changed net {name} has special wiring")
    wire = net.getWire()
    if wire is not None:
        layers = {piece.layer.getName() for piece in wire_shapes(wire)}
        above = sorted(layer for layer in layers if layer not in ("Metal1", "Metal2", "Metal3", "Metal4"))
        if above:
            sys.exit(f"eco_edit: changed net {name} has wires on {' '.join(above)}")
        odb.dbWire_destroy(wire)
    net.setWireOrdered(False)

with open(args.changed, "w") as channel:
    for name, net in sorted(changed.items()):
        channel.write(f"{name} {len(net.getITerms())}\n")
print(f"eco_edit: {len(rows)} connections, {len(changed)} nets to route")

odb.write_db(db, args.out)
