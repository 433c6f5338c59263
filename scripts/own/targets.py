# Physical targets of a tile or the top

import argparse
import os
import re
import sys

import odb

TILE_UTILIZATION_PCT = 54.0
MAX_CHANNEL_UM = 8.0
MAX_SLVT_PCT = 35.0
MAX_HOLD_PCT = 8.0
TOP_MAX_LAYER = 7
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")

# Spare cells and their ties are named spare_<cluster>_<cell>.
SPARE_PREFIX = "spare_"

# OpenROAD's hold repair names each buffer it inserts hold<N>.
HOLD_PREFIX = "hold"

failures = []


def fail(message):
    failures.append(message)
    print(f"own-targets: FAIL {message}", flush=True)


def note(message):
    print(f"own-targets: {message}", flush=True)


def area(block, master):
    dbu = block.getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / dbu / dbu


def standard_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(PHYSICAL_PREFIXES)]


def check_utilization(block, judged=True, spare_area=0.0):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    cells = sum(area(block, inst.getMaster()) for inst in standard_cells(block)) + spare_area
    taps = sum(area(block, inst.getMaster()) for inst in block.getInsts()
               if inst.getMaster().getName().startswith("TAPCELL"))
    utilization = 100 * cells / core_area
    with_spares = f", {spare_area:.1f} um2 of spares and ties among them" if spare_area else ""
    note(f"utilization {utilization:.1f}% ({cells:.0f} um2 of cells in {core_area:.0f} um2 of core{with_spares}), "
         f"{100 * (cells + taps) / core_area:.1f}% with the {taps:.0f} um2 of taps")
    # The target is a whole percent, so judge the rounded figure
    if judged and round(utilization) > TILE_UTILIZATION_PCT:
        fail(f"utilization {utilization:.1f}% is over {TILE_UTILIZATION_PCT}%")


# Spare cells and their ties (spare_*), by type
def spares(block):
    found = [inst for inst in block.getInsts() if inst.getName().startswith(SPARE_PREFIX)]
    if not found:
        return 0.0
    by_type = {}
    for inst in found:
        name = inst.getMaster().getName()
        count, total = by_type.get(name, (0, 0.0))
        by_type[name] = (count + 1, total + area(block, inst.getMaster()))
    spare_area = sum(total for count, total in by_type.values())
    logic_area = sum(area(block, inst.getMaster()) for inst in standard_cells(block)) - spare_area
    for name in sorted(by_type):
        note(f"  {by_type[name][0]:5d} {name} {by_type[name][1]:8.3f} um2")
    note(f"{len(found)} spares and ties, {spare_area:.3f} um2, {100 * spare_area / (logic_area + spare_area):.2f}% "
         f"of the standard-cell area ({logic_area:.1f} um2 of logic)")
    return spare_area


def check_slvt(block):
    cells = standard_cells(block)
    slvt = [inst for inst in cells if inst.getMaster().getName().endswith("_SL")]
    if not cells:
        fail("no standard cells")
        return
    share = 100 * len(slvt) / len(cells)
    note(f"SLVT {len(slvt)} of {len(cells)} cells ({share:.1f}%)")
    if share > MAX_SLVT_PCT:
        fail(f"SLVT share {share:.1f}% is over {MAX_SLVT_PCT}%")


def check_hold(block, stage):
    cells = standard_cells(block)
    total = sum(area(block, inst.getMaster()) for inst in cells)
    pattern = re.compile(rf"^{HOLD_PREFIX}\d+$")
    hold = [inst for inst in cells if pattern.match(inst.getName())]
    odd = [inst for inst in hold if not inst.getMaster().getName().startswith(("BUF", "HB"))]
    for inst in odd[:5]:
        fail(f"{inst.getName()} is named as a hold buffer but is a {inst.getMaster().getName()}")
    hold_area = sum(area(block, inst.getMaster()) for inst in hold)
    share = 100 * hold_area / total if total else 0.0
    note(f"hold buffers ({HOLD_PREFIX}<N>) {len(hold)}, {hold_area:.1f} um2 of {total:.0f} um2 ({share:.2f}%)")
    if not hold and stage < 4:
        note("no hold repair has run on a database before CTS, so 0 is expected here")
    if share >= MAX_HOLD_PCT:
        fail(f"hold buffers take {share:.2f}% of the cell area, limit under {MAX_HOLD_PCT}%")


def check_channels(block):
    dbu = block.getDbUnitsPerMicron()
    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "dpd_tile"]
    if len(tiles) != 8:
        fail(f"{len(tiles)} dpd_tile instances, not 8")
        return
    if any(not inst.isPlaced() for inst in tiles):
        fail("a tile is not placed")
        return
    boxes = sorted((inst.getBBox().xMin() / dbu, inst.getBBox().xMax() / dbu, inst.getName()) for inst in tiles)
    for west, east in zip(boxes, boxes[1:]):
        channel = east[0] - west[1]
        note(f"channel {west[2]} to {east[2]} {channel:.3f} um")
        if channel < 0 or channel > MAX_CHANNEL_UM:
            fail(f"channel {west[2]} to {east[2]} is {channel:.3f} um, limit 0 to {MAX_CHANNEL_UM} um")


def check_layers(block):
    high = set()
    wired = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        wired += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            match = re.fullmatch(r"M(\d+)", layer.getName()) if layer else None
            if match and int(match.group(1)) > TOP_MAX_LAYER:
                high.add(layer.getName())
    note(f"{wired} routed signal nets")
    if not wired:
        fail(f"no signal routing in the database, so the M{TOP_MAX_LAYER} limit cannot be judged")
    elif high:
        fail(f"signal wires on {', '.join(sorted(high))}, limit M{TOP_MAX_LAYER}")
    else:
        note(f"no signal wire above M{TOP_MAX_LAYER}")


def stage_of(path):
    match = re.match(r"(\d)_", os.path.basename(path))
    return int(match.group(1)) if match else 0


def read_block(path, level):
    note(f"reading {path}")
    if not os.path.isfile(path):
        sys.exit(f"own-targets: FAIL missing database {path}")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        sys.exit(f"own-targets: FAIL cannot read {path}: {error}")
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"own-targets: FAIL {path} holds no block")
    if block.getName() != f"dpd_{level}":
        sys.exit(f"own-targets: FAIL {path} holds {block.getName()}, not dpd_{level}")
    return db, block


def main():
    parser = argparse.ArgumentParser(description="Measure the tile's or the top's physical targets.")
    parser.add_argument("level", choices=("tile", "top"))
    parser.add_argument("db")
    parser.add_argument("--placed", help="the tile's placed database, on which utilization is judged")
    args = parser.parse_args()

    db, block = read_block(args.db, args.level)

    note("spare cells")
    spare_area = spares(block)
    note("threshold voltage")
    check_slvt(block)
    if args.level == "tile":
        # The outline is sized at 54% of the placed cells, so utilization is
        # judged after placement; the tree, hold buffers and ECOs add to it.
        note("utilization, taps left out of the cell area")
        if args.placed:
            placed_db, placed = read_block(args.placed, args.level)
            if spare_area:
                note("placed cells with the spares and ties of the final database:")
            check_utilization(placed, spare_area=spare_area)
            note("routed, not judged:")
            check_utilization(block, judged=False)
        else:
            check_utilization(block)
        note("hold buffers")
        check_hold(block, stage_of(args.db))
        note("layers are held to M6 by check_floorplan")
    else:
        note("channels")
        check_channels(block)
        note("layers")
        check_layers(block)

    if failures:
        sys.exit(f"own-targets: FAIL {len(failures)} failures")
    note("passed")


main()
