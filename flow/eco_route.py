# ============================================================================
# eco_route.py
# Scratch routing of a metal-only change's nets
# ============================================================================

import argparse
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent))
from wires import def_routing, patches, wire_shapes  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--edit", required=True)
parser.add_argument("--changed", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--threads", type=int, default=8)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.edit)
block = design.getBlock()

routed = {line.split()[0] for line in open(args.changed) if line.strip()}

# ----------------------------------------------------------------------------
# Every other net held as special wiring
# ----------------------------------------------------------------------------

# The router moves the wires of any regular net around a new one, so each
# other net's wire becomes fixed special wiring of that net, shape by shape,
# and only the changed nets are left to route.
# Patches are not in the wire walk, so they come from a DEF of the edit
design.evalTclString(f"write_def {args.work}/edit.def")
routing = def_routing(f"{args.work}/edit.def")
tech_layers = {layer.getName(): layer for layer in design.getDb().getTech().getLayers()}

held, patched = 0, 0
for net in block.getNets():
    net.clearGuides()
    if net.getName() in routed:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "FIXED")
    for piece in wire_shapes(wire):
        shape = piece.shape
        if shape.isVia():
            x, y = shape.getViaXY()
            via = shape.getTechVia() or shape.getVia()
            odb.dbSBox_create(swire, via, x, y, "NONE")
        else:
            odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                              shape.xMax(), shape.yMax(), "NONE")
    for layer, x1, y1, x2, y2 in patches(routing.get(net.getName().replace("\\", ""), "")):
        odb.dbSBox_create(swire, tech_layers[layer], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), "NONE")
        patched += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"eco_route: {held} nets held as special wiring with {patched} patches, {len(routed)} to route")

# Pin access of the routed database is computed again
master_patterns = 16
for inst in block.getInsts():
    for iterm in inst.getITerms():
        iterm.clearPrefAccessPoints()
for library in design.getDb().getLibs():
    for master in library.getMasters():
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for index in range(master_patterns):
                    mpin.clearPinAccess(index)

missing = [name for name in routed if block.findNet(name) is None]
if missing:
    sys.exit(f"eco_route: changed nets not in the database: {' '.join(missing)}")

# ----------------------------------------------------------------------------
# Routing on Metal2 to Metal4, pins on Metal1
# ----------------------------------------------------------------------------

# Antenna diodes would be new cells, so no repair runs; the layer
# adjustment leaves room for long runs on Metal4.
commands = f"""
set_thread_count {args.threads}
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
global_route -guide_file {args.work}/route.guide -verbose
detailed_route -output_drc {args.work}/route_drc.rpt -droute_end_iter 64 -verbose 1
"""
for command in commands.strip().split("\n\n"):
    design.evalTclString(command)

unrouted = [name for name in routed
            if len(block.findNet(name).getITerms()) > 1 and block.findNet(name).getWire() is None]
if unrouted:
    sys.exit(f"eco_route: nets left unrouted: {' '.join(sorted(unrouted))}")
design.writeDb(args.out)
design.evalTclString(f"write_def {args.work}/scratch.def")
