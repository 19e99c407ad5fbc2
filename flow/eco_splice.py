# ============================================================================
# eco_splice.py
# Wires of a scratch routing copied into the edited database
# ============================================================================

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--edit", required=True)
parser.add_argument("--scratch", required=True)
parser.add_argument("--changed", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

main_db = odb.dbDatabase.create()
odb.read_db(main_db, args.edit)
main = main_db.getChip().getBlock()
main_tech = main_db.getTech()

scratch_db = odb.dbDatabase.create()
odb.read_db(scratch_db, args.scratch)
scratch = scratch_db.getChip().getBlock()

# ----------------------------------------------------------------------------
# Vias that the router made
# ----------------------------------------------------------------------------

def block_via(via):
    found = main.findVia(via.getName())
    if found is not None:
        return found
    copy = odb.dbVia_create(main, via.getName())
    if via.hasParams():
        copy.setViaParams(via.getViaParams())
    else:
        for box in via.getBoxes():
            odb.dbBox_create(copy, main_tech.findLayer(box.getTechLayer().getName()),
                             box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return copy

# ----------------------------------------------------------------------------
# Wire copy, opcode by opcode
# ----------------------------------------------------------------------------

def copy_wire(name, source, target):
    decoder = odb.dbWireDecoder()
    decoder.begin(source.getWire())
    wire = target.getWire()
    if wire is not None:
        sys.exit(f"eco_splice: {name} already has a wire in the edited database")
    wire = odb.dbWire_create(target)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer = main_tech.findLayer(decoder.getLayer().getName())
            encoder.newPath(layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            layer = main_tech.findLayer(decoder.getLayer().getName())
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.SHORT:
            layer = main_tech.findLayer(decoder.getLayer().getName())
            encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.VWIRE:
            layer = main_tech.findLayer(decoder.getLayer().getName())
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            last = (x, y)
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            last = (x, y)
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = main_tech.findVia(decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(block_via(decoder.getVia()))
        elif opcode == odb.dbWireDecoder.RECT:
            # A patch is stored relative to the last point; the decoder's
            # offsets are not reachable from Python, so the absolute shape
            # is read instead
            shape = odb.dbShape()
            source.getWire().getShape(decoder.getJunctionId(), shape)
            encoder.addRect(shape.xMin() - last[0], shape.yMin() - last[1],
                            shape.xMax() - last[0], shape.yMax() - last[1])
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            inst = main.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(main.findBTerm(decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            sys.exit(f"eco_splice: {name} uses a non-default rule")
        else:
            sys.exit(f"eco_splice: {name}: opcode {opcode} not handled")
    encoder.end()
    return wire

def shapes(wire):
    result = []
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(path_shape):
            shape = path_shape.shape
            via = shape.getTechVia() or shape.getVia()
            kind = via.getName() if shape.isVia() else shape.getTechLayer().getName()
            result.append((kind, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return result

copied = 0
for line in open(args.changed):
    if not line.strip():
        continue
    name = line.split()[0]
    source = scratch.findNet(name)
    target = main.findNet(name)
    if source is None or target is None:
        sys.exit(f"eco_splice: net {name} missing")
    if source.getWire() is None:
        if len(target.getITerms()) + len(target.getBTerms()) > 1:
            sys.exit(f"eco_splice: {name} has no wire in the scratch routing")
        continue
    copy_wire(name, source, target)
    if shapes(target.getWire()) != shapes(source.getWire()):
        sys.exit(f"eco_splice: {name}: copied shapes differ")
    copied += 1
print(f"eco_splice: {copied} wires copied")

odb.write_db(main_db, args.out)
