# Picture of a level with its spare clusters marked

import argparse
import struct
import sys
import zlib

import numpy
import odb

parser = argparse.ArgumentParser()
parser.add_argument("db")
parser.add_argument("png")
parser.add_argument("--resolution", type=float, default=0.5, help="um per pixel")
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.db)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / units / args.resolution) + 1
height = int(die.dy() / units / args.resolution) + 1
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)


def paint(box, colour, grow=0):
    x0 = max(0, int(box.xMin() / units / args.resolution) - grow)
    x1 = min(width, int(box.xMax() / units / args.resolution) + 1 + grow)
    y0 = max(0, int(box.yMin() / units / args.resolution) - grow)
    y1 = min(height, int(box.yMax() / units / args.resolution) + 1 + grow)
    image[height - y1:height - y0, x0:x1] = colour


# Draw the rows, the logic, the macros, then the spares on top.
for row in block.getRows():
    paint(row.getBBox(), (40, 40, 40))
spares = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if inst.getName().startswith("spare_"):
        continue
    if master.isBlock():
        paint(inst.getBBox(), (90, 150, 200))
    elif not master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        paint(inst.getBBox(), (120, 120, 120))
for inst in block.getInsts():
    if inst.getName().startswith("spare_"):
        paint(inst.getBBox(), (255, 40, 40), grow=1)
        spares += 1
if spares == 0:
    sys.exit(f"spare map: FAIL no spare cell in {args.db}")


# Write the picture as an RGB PNG.
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(args.png, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"spare map: {args.png}, {width} x {height} pixels, {spares} spares and ties marked")
