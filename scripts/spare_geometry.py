"""Nets of a spare stage whose wires changed shape, by cause.

The stage's own comparison (flow/spare/compare.py) counts a net as rerouted
when its wire's encoding differs from the start's. The detailed router writes
back the wires of nets that it did not move in its own encoding, so that
count includes nets whose shapes are the same. This script compares the
shapes themselves (each segment's layer and box, each via's name and place)
and counts the nets that differ, by the causes of the stage's records.

usage: openroad -python -no_splash -exit scripts/spare_geometry.py START.odb RESULT.odb RECORDS
"""

import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "spare"))
from stage import wire_shapes  # noqa: E402


def fail(message):
    print(f"spare_geometry: FAIL {message}", flush=True)
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: spare_geometry.py START.odb RESULT.odb RECORDS")
start_path, result_path, records = sys.argv[1:]
for path in (start_path, result_path, records):
    if not os.path.exists(path):
        fail(f"missing {path}")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    if block is None:
        fail(f"no block in {path}")
    return block


def shapes(net):
    wire = net.getWire()
    if wire is None:
        return None
    found = []
    for item in wire_shapes(wire):
        if item.isVia():
            via = item.getTechVia() if item.getTechVia() is not None else item.getVia()
            found.append(("via", via.getName(), *item.getViaXY()))
        else:
            found.append((item.getTechLayer().getName(), item.xMin(), item.yMin(), item.xMax(), item.yMax()))
    return tuple(sorted(found))


def names(name):
    path = os.path.join(records, name)
    if not os.path.exists(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


start = load(start_path)
result = load(result_path)
routed = names("route_nets.txt")
over = names("over_spares.txt")
released = names("released.txt")
changed = names("rerouted.txt")

moved = []
for net in start.getNets():
    if net.isSpecial():
        continue
    other = result.findNet(net.getName())
    if other is None:
        fail(f"net {net.getName()} is gone")
    if shapes(net) != shapes(other):
        moved.append(net.getName())
moved_set = set(moved)
if not moved_set <= changed:
    fail(f"{len(moved_set - changed)} nets changed shape but are not in rerouted.txt")
others = sorted(moved_set - routed - over - released)
clocks = sorted(name for name in moved if name not in routed and start.findNet(name).getSigType() == "CLOCK")
print(f"spare_geometry: {len(changed)} start nets with a new wire encoding, {len(moved)} of them with new shapes: "
      f"{len(moved_set & routed)} leaf nets that take a spare flop, {len(moved_set & over)} over the spares' own "
      f"metal, {len(moved_set & released)} held nets in the way, {len(others)} others", flush=True)
print(f"spare_geometry: same shapes, new encoding: {len(changed - moved_set)}", flush=True)
print(f"spare_geometry: clock nets with new shapes beyond the leaf nets that take a spare flop: {len(clocks)}"
      + (f": {' '.join(clocks)}" if clocks else ""), flush=True)
print(f"spare_geometry: other nets with new shapes: {' '.join(others[:40])}" if others else
      "spare_geometry: no other net has new shapes", flush=True)
