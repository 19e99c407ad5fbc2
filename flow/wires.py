# ============================================================================
# wires.py
# Shapes of a routed net's wire
# ============================================================================

import re

import odb


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            yield piece


# ----------------------------------------------------------------------------
# Routing statements of a DEF's regular nets
# ----------------------------------------------------------------------------

# The Python binding cannot read a patch's offsets from a wire, so patches
# are taken from a DEF of the same database
def def_routing(path):
    routing = {}
    inside = False
    name, text = None, []
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            name, text = stripped.split()[1], []
        text.append(stripped)
        if stripped.endswith(";") and name is not None:
            body = " ".join(text)
            routing[name.replace("\\", "")] = body.split("+ ROUTED", 1)[1].rsplit(";", 1)[0] \
                if "+ ROUTED" in body else ""
            name = None
    return routing


TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)"
                   r"|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")


def statements(text):
    """Each NEW statement as its layer and tokens"""
    for segment in text.split(" NEW "):
        tokens = TOKEN.findall(segment.strip())
        if tokens:
            yield tokens[0][7], tokens[1:]


def patches(text):
    """Absolute patch rectangles of a net's routing, with their layers"""
    for layer, tokens in statements(text):
        x = y = None
        for px, py, _, r1, r2, r3, r4, _ in tokens:
            if px:
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
            elif r1:
                yield layer, x + int(r1), y + int(r2), x + int(r3), y + int(r4)
