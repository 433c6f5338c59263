# Top floorplan and scan check

import argparse
import fnmatch
import os
import re
import sys

import odb

MAX_CHANNEL_UM = 8.0
TILE_GRID_X_UM = 0.432
TILE_GRID_Y_UM = 2.16
TAP_DISTANCE_UM = 30.0
MAX_SIGNAL_LAYER = 7
CLOCK_PORTS = ("clk", "reg_clk")
FILL_PREFIXES = ("FILLER", "DECAP")

failures = []


def fail(message):
    failures.append(message)
    print(f"check_floorplan_top: FAIL {message}", flush=True)


def note(message):
    print(f"check_floorplan_top: {message}", flush=True)


def read_settings(path):
    """Settings as NAME = VALUE from a make file, with export and += ignored."""
    settings = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*\??:?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    except OSError as error:
        sys.exit(f"check_floorplan_top: cannot read settings {path}: {error}")
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def on_grid(value, grid):
    steps = value / grid
    return abs(steps - round(steps)) < 1e-3


def bus(name, low, high):
    return [f"{name}[{i}]" for i in range(low, high + 1)]


def port_box(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        return None
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    return boxes[0] if boxes else None


def port_edge(block, box):
    die = block.getDieArea()
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def tile_order(block):
    """The tiles along the hop chain, tile 0 first."""
    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "dpd_tile"]
    following = {}
    first = []
    for tile in tiles:
        net = tile.findITerm("rst_n_in").getNet()
        driver = driver_of(net) if net else None
        if driver and driver.getInst().getMaster().getName() == "dpd_tile":
            following[driver.getInst().getName()] = tile
        else:
            first.append(tile)
    if len(tiles) != 8 or len(first) != 1:
        fail(f"{len(tiles)} tiles, {len(first)} at the head of the hop chain")
        return tiles
    order = first
    while order[-1].getName() in following:
        order.append(following[order[-1].getName()])
    if len(order) != 8:
        fail(f"the hop chain holds {len(order)} tiles")
    return order


def check_tiles(block, tiles, tile_settings):
    width, height = (float(v) for v in tile_settings["TILE_OUTLINE"].split())
    boxes = [box_um(block, tile.getBBox()) for tile in tiles]
    lef_width = boxes[0][2] - boxes[0][0]
    lef_height = boxes[0][3] - boxes[0][1]
    note(f"tile view {lef_width:.2f} x {lef_height:.2f} um, TILE_OUTLINE {width} x {height}")
    if abs(lef_width - width) > 0.01 or abs(lef_height - height) > 0.01:
        fail("the tile view differs from TILE_OUTLINE")

    # one row, one orientation, in hop order from the west
    orients = {tile.getOrient() for tile in tiles}
    if len(orients) != 1:
        fail(f"tiles in orientations {sorted(orients)}")
    if len({round(box[1], 3) for box in boxes}) != 1:
        fail("tiles do not stand in one row")
    channels = []
    for (west, east), (a, b) in zip(zip(tiles, tiles[1:]), zip(boxes, boxes[1:])):
        channel = b[0] - a[2]
        channels.append(channel)
        if channel < 0:
            fail(f"{east.getName()} is not east of {west.getName()}")
    for tile, box in zip(tiles, boxes):
        if not on_grid(box[0], TILE_GRID_X_UM) or not on_grid(box[1], TILE_GRID_Y_UM):
            fail(f"{tile.getName()} at {box[0]:.3f} {box[1]:.3f} is off the tile grid")
    note(f"tiles from x {boxes[0][0]:.3f} to {boxes[-1][2]:.3f} at y {boxes[0][1]:.3f}, "
         f"channels {min(channels):.3f} to {max(channels):.3f} um")
    if max(channels) > MAX_CHANNEL_UM:
        fail(f"a channel of {max(channels):.3f} um is over {MAX_CHANNEL_UM} um")
    if max(channels) - min(channels) > 0.001:
        fail("channels differ")

    # DAC codes of tile k leave from tile k
    for index, tile in enumerate(tiles):
        net = tile.findITerm("dac_code[0]").getNet()
        ports = [bterm.getName() for bterm in net.getBTerms()] if net else []
        if f"dac_code[{96 * index}]" not in ports and not reaches_port(net, f"dac_code[{96 * index}]"):
            fail(f"{tile.getName()} in slot {index} does not drive dac_code[{96 * index}]")


def reaches_port(net, name):
    """Whether a net reaches a port through one buffer."""
    if net is None:
        return False
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("BUF"):
            output = iterm.getInst().findITerm("Y").getNet()
            if output and any(bterm.getName() == name for bterm in output.getBTerms()):
                return True
    return False


def check_srams(block, tiles):
    core = box_um(block, block.getCoreArea())
    tile_west = box_um(block, tiles[0].getBBox())[0]
    pattern = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"),
                     key=lambda inst: inst.getName())
    kernel = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_64x256"]
    bank_a = [inst for inst in pattern if "pattern_a" in inst.getName()]
    bank_b = [inst for inst in pattern if "pattern_b" in inst.getName()]
    if len(bank_a) != 3 or len(bank_b) != 3 or len(kernel) != 2:
        fail(f"SRAMs: {len(bank_a)} in bank A, {len(bank_b)} in bank B, {len(kernel)} kernel")
        return

    # pins face the logic between and east of the banks
    for group, orient, side in ((bank_a, "MY", "east"), (bank_b, "R0", "west"), (kernel, "MY", "east")):
        for inst in group:
            if inst.getOrient() != orient:
                fail(f"{inst.getName()} is {inst.getOrient()}, pins not facing {side}")

    # columns from the west: bank A, bank B, kernel SRAMs, then the sequencer column
    columns = [[box_um(block, inst.getBBox()) for inst in group] for group in (bank_a, bank_b, kernel)]
    spans = [(min(b[0] for b in boxes), max(b[2] for b in boxes)) for boxes in columns]
    for name, boxes, (west, east) in zip(("bank A", "bank B", "kernel SRAMs"), columns, spans):
        if len({round(box[0], 3) for box in boxes}) != 1:
            fail(f"{name} is not one column")
        note(f"{name} from x {west:.3f} to {east:.3f}, y {min(b[1] for b in boxes):.3f} to {max(b[3] for b in boxes):.3f}")
    if not (core[0] < spans[0][0] and spans[0][1] < spans[1][0] and spans[1][1] < spans[2][0]
            and spans[2][1] < tile_west):
        fail("the west zone is not in the order pin zone, bank A, bank B, kernel SRAMs, tiles")
    note(f"pin zone {spans[0][0] - core[0]:.3f} um, read column {spans[1][0] - spans[0][1]:.3f} um, "
         f"sequencer column {tile_west - spans[2][1]:.3f} um")

    # inside the core, apart
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        box = box_um(block, inst.getBBox())
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            fail(f"{inst.getName()} leaves the core")
    for i, inst in enumerate(macros):
        for other in macros[i + 1:]:
            a, b = box_um(block, inst.getBBox()), box_um(block, other.getBBox())
            if min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6:
                fail(f"{inst.getName()} overlaps {other.getName()}")
    note(f"{len(macros)} macros inside the core and apart")


def check_strips(block, tiles):
    boxes = [box_um(block, tile.getBBox()) for tile in tiles]
    south = boxes[0][1]
    east = boxes[-1][2]
    rows = [box_um(block, row.getBBox()) for row in block.getRows()]
    south_rows = [row for row in rows if row[3] <= south + 1e-6 and row[2] > boxes[0][0]]
    east_rows = [row for row in rows if row[0] >= east - 1e-6 and row[1] >= south - 1e-6]
    strip = south - min((row[1] for row in south_rows), default=south)
    note(f"south strip {strip:.3f} um under the tiles, {len(east_rows)} row pieces east of tile 7")
    if strip < 1.0 or strip > 3.0:
        fail(f"south strip of {strip:.3f} um, not about 2 um")
    if not east_rows:
        fail("no rows east of tile 7")


def check_pins(block, tiles):
    boxes = [box_um(block, tile.getBBox()) for tile in tiles]
    dbu = block.getDbUnitsPerMicron()
    layers = set()
    misplaced = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = port_box(block, bterm.getName())
        if box is None:
            fail(f"port {bterm.getName()} is not placed")
            continue
        layers.add(box.getTechLayer().getName())
        name = bterm.getName()
        edge = port_edge(block, box)
        if name.startswith("dac_code"):
            expected = "south"
        elif name in bus("scan_out", 0, 7):
            expected = "east"
        else:
            expected = "west"
        if edge != expected:
            misplaced += 1
            if misplaced <= 10:
                fail(f"port {name} is on the {edge} edge, not {expected}")
    high = [layer for layer in layers if int(layer[1:]) > MAX_SIGNAL_LAYER]
    if high:
        fail(f"ports on {', '.join(sorted(high))}")
    note(f"ports on {', '.join(sorted(layers))}")

    # each DAC code straight under its tile pin
    crooked = 0
    for index, tile in enumerate(tiles):
        for phase in range(96):
            port = port_box(block, f"dac_code[{96 * index + phase}]")
            pin = tile.findITerm(f"dac_code[{phase}]").getBBox()
            if port is None or abs((port.xMin() + port.xMax()) - (pin.xMin() + pin.xMax())) > 2:
                crooked += 1
    note(f"{768 - crooked} of 768 DAC ports straight under their tile pins")
    if crooked:
        fail(f"{crooked} DAC ports are not under their tile pins")

    # scan outputs level with tile 7's
    for name in bus("scan_out", 0, 7):
        port = port_box(block, name)
        pin = tiles[-1].findITerm(name).getBBox()
        if port is None or abs((port.yMin() + port.yMax()) - (pin.yMin() + pin.yMax())) > 2:
            fail(f"{name} is not level with tile 7's pin")


def port_buffer(bterm):
    net = bterm.getNet()
    if net is None:
        return None
    if bterm.getIoType() == "INPUT":
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
            return loads[0].getInst()
        return None
    driver = driver_of(net)
    if driver and driver.getInst().getMaster().getName().startswith("BUF"):
        return driver.getInst()
    return None


def check_port_buffers(block, tiles):
    south = box_um(block, tiles[0].getBBox())[1]
    east = box_um(block, tiles[-1].getBBox())[2]
    missing = []
    still = []
    out_of_strip = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND") or name in CLOCK_PORTS:
            continue
        buffer = port_buffer(bterm)
        if buffer is None:
            if is_still(bterm):
                still.append(name)
            else:
                missing.append(name)
            continue
        box = box_um(block, buffer.getBBox())
        if name.startswith("dac_code") and box[1] >= south:
            out_of_strip.append(name)
        if name in bus("scan_out", 0, 7) and box[0] < east:
            out_of_strip.append(name)
    note(f"clock ports {', '.join(CLOCK_PORTS)} get their buffer from the clock tree")
    note(f"{len(still)} ports never switch (tied outputs, unread inputs): {', '.join(still[:4])}")
    if missing:
        fail(f"{len(missing)} ports without a buffer: {', '.join(missing[:5])}")
    else:
        note("every other port has a buffer at the port")
    if out_of_strip:
        fail(f"{len(out_of_strip)} DAC or scan_out buffers outside their strips: {', '.join(out_of_strip[:5])}")
    else:
        note("DAC buffers in the south strip, scan_out buffers in the east strip")


def is_still(bterm):
    """An input that nothing reads, or an output that a tie cell holds."""
    net = bterm.getNet()
    if net is None:
        return True
    if bterm.getIoType() == "INPUT":
        return not any(iterm.isInputSignal() for iterm in net.getITerms())
    driver = driver_of(net)
    return driver is not None and driver.getInst().getMaster().getName().startswith("TIE")


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            return ""
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        driver = driver_of(net)
        if driver is None:
            return ""
        source = driver.getInst().findITerm("CLK") or driver.getInst().findITerm("A")
        if source is None:
            return ""
        net = source.getNet()
    return ""


def next_in_chain(net):
    """Scan flops, tile scan inputs and scan_out ports that a net reaches through buffers."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDFH") and pin == "SI":
                found.append(iterm)
            elif master == "dpd_tile" and pin.startswith("scan_in"):
                found.append(iterm)
            elif master.startswith(("BUF", "INV", "HB")):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    pending.append(output)
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out"):
                found.append(bterm.getName())
    return found


def check_scan(block, settings):
    patterns = settings.get("SCAN_PLAIN_FLOPS", "").split()
    scan_flops = []
    plain = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("SDFH"):
            scan_flops.append(inst)
        elif re.match(r"DFF|DHL|DLL|SDFL", name):
            if not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in patterns):
                plain.append(inst)
    note(f"{len(scan_flops)} scan flops, {len(plain)} plain flops outside SCAN_PLAIN_FLOPS")
    for inst in plain[:10]:
        fail(f"plain flop {inst.getName()} ({inst.getMaster().getName()})")

    visited = set()
    for chain in range(10):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        flops = 0
        tiles = 0
        clocks = set()
        end = None
        last = None
        while net is not None:
            reached = next_in_chain(net)
            if len(reached) != 1:
                fail(f"chain {chain} branches or stops after {flops} flops and {tiles} tiles")
                break
            step = reached[0]
            if isinstance(step, str):
                end = step
                break
            inst = step.getInst()
            if inst.getMaster().getName() == "dpd_tile":
                tiles += 1
                pin = step.getMTerm().getName().replace("scan_in", "scan_out")
                net = inst.findITerm(pin).getNet()
                last = None
                continue
            if inst.getName() in visited:
                fail(f"chain {chain} meets {inst.getName()} twice")
                break
            visited.add(inst.getName())
            clocks.add(clock_root(inst))
            flops += 1
            last = inst
            net = inst.findITerm("QN").getNet()
        if end != f"scan_out[{chain}]":
            fail(f"chain {chain} ends at {end}")
        if last is not None and "sync_meta" in last.getName():
            fail(f"chain {chain} ends on a synchronizer's first stage {last.getName()}")
        expected = {8: {"clk"}, 9: {"reg_clk"}}.get(chain, set())
        if chain >= 8 and clocks != expected:
            fail(f"chain {chain} has flops on {sorted(clocks)}, not {sorted(expected)}")
        if chain < 8 and (tiles != 8 or flops):
            fail(f"chain {chain} passes {tiles} tiles and {flops} top flops")
        note(f"chain {chain}: {tiles} tiles, {flops} top flops on {', '.join(sorted(clocks)) or 'no clock'}")
    missing = len(scan_flops) - len(visited)
    if missing:
        fail(f"{missing} scan flops on no chain")


def check_supply(block):
    floating = [inst.getName() for inst in block.getInsts()
                for iterm in inst.getITerms()
                if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
    if floating:
        fail(f"{len(floating)} supply pins on no net, first on {floating[0]}")
    else:
        note("every supply pin is on its net")


def check_utilization(block):
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 0.0
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        elif not master.getName().startswith(FILL_PREFIXES):
            cell_area += area
    free = core_area - macro_area
    note(f"core {core_area:.0f} um2, macros {macro_area:.0f} um2, cells {cell_area:.0f} um2")
    note(f"utilization {100 * (cell_area + macro_area) / core_area:.1f}% with macros, "
         f"{100 * cell_area / free:.1f}% of the rows outside them")


def check_taps(block):
    taps = {}
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = box_um(block, inst.getBBox())
        row = round(box[1] / 0.27)
        if master.getName().startswith("TAPCELL"):
            taps.setdefault(row, []).append((box[0] + box[2]) / 2)
        elif not master.getName().startswith(FILL_PREFIXES):
            cells.append((inst.getName(), row, (box[0] + box[2]) / 2))
    far = 0
    for name, row, x in cells:
        near = [abs(x - tap) for r in (row - 1, row, row + 1) for tap in taps.get(r, [])]
        if not near or min(near) > TAP_DISTANCE_UM:
            far += 1
            if far <= 5:
                fail(f"{name} is over {TAP_DISTANCE_UM} um from a tap")
    note(f"{len(cells) - far} of {len(cells)} cells within {TAP_DISTANCE_UM} um of a tap")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed top to its floorplan and scan plan.")
    parser.add_argument("--db", required=True, help="placed database")
    parser.add_argument("--settings", required=True, help="the top's setup file")
    parser.add_argument("--tile-settings", required=True, help="the tile's setup file")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    tile_settings = read_settings(args.tile_settings)
    if "TILE_OUTLINE" not in tile_settings:
        sys.exit(f"check_floorplan_top: TILE_OUTLINE is not set in {args.tile_settings}")

    note(f"reading {args.db}")
    if not os.path.isfile(args.db):
        sys.exit(f"check_floorplan_top: missing database {args.db}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"check_floorplan_top: {args.db} holds no block")
    die = box_um(block, block.getDieArea())
    note(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    note("tiles")
    tiles = tile_order(block)
    check_tiles(block, tiles, tile_settings)
    note("SRAMs")
    check_srams(block, tiles)
    note("strips")
    check_strips(block, tiles)
    note("pins")
    check_pins(block, tiles)
    note("port buffers")
    check_port_buffers(block, tiles)
    note("scan")
    check_scan(block, settings)
    note("taps and supply")
    check_taps(block)
    check_supply(block)
    note("utilization")
    check_utilization(block)

    if failures:
        sys.exit(f"check_floorplan_top: {len(failures)} failures")
    note("passed")


main()
