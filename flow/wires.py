# ============================================================================
# wires.py
# Shapes of a routed net's wire
# ============================================================================

import odb


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            yield piece
