# ============================================================================
# eco_splice.py
# Wires of a scratch routing copied into the edited database
# ============================================================================

import argparse
import sys
import tempfile
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from wires import def_routing, statements  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--edit", required=True)
parser.add_argument("--scratch-def", required=True)
parser.add_argument("--changed", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.edit)
block = db.getChip().getBlock()
tech = db.getTech()

changed = [line.split()[0] for line in open(args.changed) if line.strip()]

scratch = def_routing(args.scratch_def)


def encode(net, text):
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for layer_name, tokens in statements(text):
        layer = tech.findLayer(layer_name)
        if layer is None:
            sys.exit(f"eco_splice: {net.getName()}: unknown layer {layer_name}")
        encoder.newPath(layer, "ROUTED")
        x = y = None
        for px, py, ext, r1, r2, r3, r4, word in tokens:
            if px:
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                if ext:
                    encoder.addPoint(x, y, int(ext))
                else:
                    encoder.addPoint(x, y)
            elif r1:
                encoder.addRect(int(r1), int(r2), int(r3), int(r4))
            else:
                via = tech.findVia(word)
                if via is not None:
                    encoder.addTechVia(via)
                elif block.findVia(word) is not None:
                    encoder.addVia(block.findVia(word))
                else:
                    sys.exit(f"eco_splice: {net.getName()}: unknown token {word}")
    encoder.end()


# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------

copied = 0
for name in changed:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"eco_splice: net {name} missing")
    if net.getWire() is not None:
        sys.exit(f"eco_splice: {name} already has a wire in the edited database")
    text = scratch.get(name.replace("\\", ""))
    if text is None:
        sys.exit(f"eco_splice: {name} not in the scratch DEF's nets")
    if not text.strip():
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            sys.exit(f"eco_splice: {name} has no wire in the scratch routing")
        continue
    encode(net, text)
    copied += 1

# Each spliced net must write back exactly as the scratch session wrote it
with tempfile.TemporaryDirectory() as folder:
    check = Path(folder) / "splice.def"
    odb.write_def(block, str(check))
    written = def_routing(check)
differ = [name for name in changed if written.get(name.replace("\\", ""), "").split() !=
          scratch[name.replace("\\", "")].split()]
if differ:
    sys.exit(f"eco_splice: wires differ from the scratch DEF: {' '.join(differ)}")
print(f"eco_splice: {copied} wires copied, each equal to the scratch DEF's")

odb.write_db(db, args.out)
