# Spare stage helpers

import os
import sys

import odb


def fail(message):
    print(f"eco: FAIL {message}", flush=True)
    sys.exit(1)


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{name} is not set")
    return value


def wire_shapes(wire):
    """Each shape of a regular wire, as the wire path iterator gives it; the
    shape object is reused, so read it before the next one."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            yield path_shape.shape


def shape_layers(shape):
    """The layer names of a wire shape: one for a segment, those of each box
    for a via."""
    if shape.isVia():
        via = shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
        return {box.getTechLayer().getName() for box in via.getBoxes()}
    return {shape.getTechLayer().getName()}


def is_clock(net):
    return net.getSigType() == "CLOCK"
