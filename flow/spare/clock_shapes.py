# Clock wires on the layers where a spare cell has metal of its own
#
# A net with a wire there shorts through a spare placed under it, so the
# route must take that wire up and route the net again. A clock net routed
# again moves the clock arrival and slew of every register below it (on the
# top of release 1.2's first runs, a leaf of the burst registers came out
# 7 um longer and broke the clock-pin slew limit at the typical corner). The
# placement therefore keeps the fillers under these shapes in place, so
# that no spare lands there. This session lists the shapes and the fillers.

import os
import sys
from collections import defaultdict

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stage import is_clock, setting, shape_layers, wire_shapes  # noqa: E402

tech = Tech()
design = Design(tech)
design.readDb(setting("SPARE_DB_IN"))
block = design.getBlock()
layers = set(setting("SPARE_CELL_LAYERS").split())
fill_cells = set(setting("SPARE_FILL_CELLS").split())

# Shapes, filed in bins of BIN so that each filler looks at a few
BIN = 2 * block.getDbUnitsPerMicron()
bins = defaultdict(list)
count = 0
nets = 0
with open(setting("SPARE_CLOCK_SHAPES"), "w") as handle:
    for net in block.getNets():
        if net.isSpecial() or not is_clock(net) or net.getWire() is None:
            continue
        found = 0
        for shape in wire_shapes(net.getWire()):
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            for layer in sorted(shape_layers(shape) & layers):
                handle.write(f"{net.getName()}\t{layer}\t{box[0]}\t{box[1]}\t{box[2]}\t{box[3]}\n")
                found += 1
            if shape_layers(shape) & layers:
                for column in range(box[0] // BIN, box[2] // BIN + 1):
                    for row in range(box[1] // BIN, box[3] // BIN + 1):
                        bins[(column, row)].append(box)
        count += found
        nets += 1 if found else 0

kept = []
fillers = 0
for inst in block.getInsts():
    if inst.getMaster().getName() not in fill_cells:
        continue
    fillers += 1
    box = inst.getBBox()
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    hit = False
    for column in range(x0 // BIN, x1 // BIN + 1):
        for row in range(y0 // BIN, y1 // BIN + 1):
            for bx0, by0, bx1, by1 in bins.get((column, row), ()):
                if x0 < bx1 and bx0 < x1 and y0 < by1 and by0 < y1:
                    hit = True
                    break
            if hit:
                break
        if hit:
            break
    if hit:
        kept.append(inst.getName())
with open(setting("SPARE_FILL_UNDER_CLOCK"), "w") as handle:
    handle.writelines(f"{name}\n" for name in sorted(kept))
print(f"eco: {count} shapes of {nets} clock nets on {' '.join(sorted(layers))}; "
      f"{len(kept)} of {fillers} fillers under them stay in place", flush=True)
