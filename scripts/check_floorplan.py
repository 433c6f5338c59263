# Tile floorplan and scan check

import argparse
import fnmatch
import os
import re
import sys

import odb

# The core is sized for 54% once routed. A placed tile sits lower, ahead of
# the repair buffers, the clock tree, the hold buffers and the repairs after
# routing (45% after global placement, 49% after repair), so the window
# reaches further down than up.
UTILIZATION_RANGE = (44.0, 58.0)
ASPECT_RANGE = (2.7, 3.3)
MAX_LAYER = "M6"
CLOCK_OFFSET_UM = 1.0
FILL_PREFIXES = ("FILLER", "DECAP")

failures = []


def fail(message):
    failures.append(message)
    print(f"check_floorplan: FAIL {message}", flush=True)


def note(message):
    print(f"check_floorplan: {message}", flush=True)


def read_settings(path):
    """Settings as NAME = VALUE from a make file, with export and += ignored."""
    settings = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*\??=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    except OSError as error:
        sys.exit(f"check_floorplan: cannot read settings {path}: {error}")
    return settings


def numbers(settings, name, count):
    value = settings.get(name)
    if value is None:
        sys.exit(f"check_floorplan: {name} is not set")
    try:
        parsed = [float(word) for word in value.split()]
    except ValueError:
        sys.exit(f"check_floorplan: cannot parse {name} = {value}")
    if len(parsed) != count:
        sys.exit(f"check_floorplan: {name} = {value} needs {count} numbers")
    return parsed


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    if not match:
        sys.exit(f"check_floorplan: cannot parse layer {name}")
    return int(match.group(1))


def bus(name, low, high):
    return [f"{name}[{i}]" for i in range(low, high + 1)]


def pin_shape(block, name):
    """Edge, centre and layer of a port's first pin shape."""
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"no port {name}")
        return None
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        fail(f"port {name} is not placed")
        return None
    box = boxes[0]
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    x = (box.xMin() + box.xMax()) / 2 / dbu
    y = (box.yMin() + box.yMax()) / 2 / dbu
    edges = []
    if box.xMin() <= die.xMin():
        edges.append("west")
    if box.xMax() >= die.xMax():
        edges.append("east")
    if box.yMin() <= die.yMin():
        edges.append("south")
    if box.yMax() >= die.yMax():
        edges.append("north")
    edge = edges[0] if len(edges) == 1 else "inside" if not edges else "corner"
    return edge, x, y, box.getTechLayer().getName()


def check_outline(block, settings):
    width, height = numbers(settings, "TILE_OUTLINE", 2)
    margin, = numbers(settings, "TILE_MARGIN", 1)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    die_width = die.dx() / dbu
    die_height = die.dy() / dbu
    note(f"outline {die_width:.2f} x {die_height:.2f} um, setting {width} x {height}")
    if abs(die_width - width) > 0.01 or abs(die_height - height) > 0.01:
        fail("die differs from TILE_OUTLINE")
    if abs((core.xMin() - die.xMin()) / dbu - margin) > 0.01:
        fail("core margin differs from TILE_MARGIN")
    aspect = die_height / die_width
    note(f"aspect 1:{aspect:.2f}")
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        fail(f"aspect 1:{aspect:.2f} is outside 1:{ASPECT_RANGE[0]} to 1:{ASPECT_RANGE[1]}")


def check_utilization(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(FILL_PREFIXES):
            continue
        cell_area += master.getWidth() * master.getHeight() / dbu / dbu
    utilization = 100.0 * cell_area / core_area
    note(f"cell area {cell_area:.0f} um2 in a core of {core_area:.0f} um2, utilization {utilization:.1f}%")
    low, high = UTILIZATION_RANGE
    if not low <= utilization <= high:
        fail(f"utilization {utilization:.1f}% is outside {low}% to {high}%")


def check_pins(block, max_layer):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    shapes = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shape = pin_shape(block, name)
        if shape is None:
            continue
        shapes[name] = shape
        if layer_number(shape[3]) > max_layer:
            fail(f"port {name} is on {shape[3]}")

    def expect_edge(names, edge):
        for name in names:
            if name in shapes and shapes[name][0] != edge:
                fail(f"port {name} is on the {shapes[name][0]} edge, not {edge}")

    def expect_order(names, axis, descending):
        coordinates = [shapes[name][axis] for name in names if name in shapes]
        pairs = zip(coordinates, coordinates[1:])
        if not all((a > b) if descending else (a < b) for a, b in pairs):
            fail(f"{names[0]} to {names[-1]} are out of order")

    west_groups = [["rst_n_in"], bus("ctl_in", 0, 6), bus("sym_in", 0, 207), bus("kern_in", 0, 63),
                   ["scan_en"], bus("scan_in", 0, 7), bus("tile_index", 0, 2)]
    east_groups = [["rst_n_out"], bus("ctl_out", 0, 6), bus("sym_out", 0, 183), bus("kern_out", 0, 63),
                   bus("scan_out", 0, 7)]
    west = [name for group in west_groups for name in group]
    east = [name for group in east_groups for name in group]
    dac = bus("dac_code", 0, 95)

    # sides
    expect_edge(west, "west")
    expect_edge(east, "east")
    expect_edge(dac, "south")
    expect_edge(["clk"], "north")
    unexpected = set(shapes) - set(west) - set(east) - set(dac) - {"clk"}
    for name in sorted(unexpected):
        fail(f"port {name} is not in the pin plan")

    # order: north to south on the side edges, west to east on the south edge
    expect_order(west, 2, True)
    expect_order(east, 2, True)
    expect_order(dac, 1, False)
    note(f"{len(west)} west, {len(east)} east and {len(dac)} south pins in order")

    # each hop straight across the channel
    pairs = list(zip(bus("sym_in", 0, 183), bus("sym_out", 0, 183)))
    pairs += list(zip(bus("kern_in", 0, 63), bus("kern_out", 0, 63)))
    pairs += list(zip(bus("ctl_in", 0, 6), bus("ctl_out", 0, 6)))
    pairs += list(zip(bus("scan_in", 0, 7), bus("scan_out", 0, 7)))
    pairs += [("rst_n_in", "rst_n_out")]
    crooked = [(a, b) for a, b in pairs if a in shapes and b in shapes and abs(shapes[a][2] - shapes[b][2]) > 0.001]
    for a, b in crooked:
        fail(f"{b} is not level with {a}")
    note(f"{len(pairs) - len(crooked)} of {len(pairs)} hop pins level across the tile")

    # clock at the middle of the north edge
    if "clk" in shapes:
        middle = (die.xMin() + die.xMax()) / 2 / dbu
        offset = shapes["clk"][1] - middle
        note(f"clk {offset:+.3f} um from the middle of the north edge")
        if abs(offset) > CLOCK_OFFSET_UM:
            fail(f"clk is {offset:+.3f} um from the middle")


def check_layers(block, settings, max_layer):
    if layer_number(settings.get("MAX_ROUTING_LAYER")) > max_layer:
        fail(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}")
    high = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = via.getTopLayer()
                else:
                    layer = box.getTechLayer()
                if layer is not None and layer_number_loose(layer.getName()) > max_layer:
                    high.add(layer.getName())
        wire = net.getWire()
        if wire is not None:
            for shape in wire_layers(wire):
                if layer_number_loose(shape) > max_layer:
                    high.add(shape)
    if high:
        fail(f"wires on {', '.join(sorted(high))}")
    else:
        note(f"no wire or supply shape above M{max_layer}")


def layer_number_loose(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())
    return layers


def check_scan(block, settings, require_chains):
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
    if not scan_flops:
        fail("no scan flops")
    for inst in plain[:10]:
        fail(f"plain flop {inst.getName()} ({inst.getMaster().getName()})")
    if len(plain) > 10:
        fail(f"and {len(plain) - 10} more plain flops")

    scan_en = block.findNet("scan_en")
    off_enable = [inst for inst in scan_flops if inst.findITerm("SE").getNet() != scan_en and not buffered_from(inst.findITerm("SE").getNet(), scan_en)]
    if off_enable:
        fail(f"{len(off_enable)} scan flops with SE away from scan_en, first {off_enable[0].getName()}")
    if require_chains:
        check_chains(block, scan_flops)


def buffered_from(net, source):
    """Whether a net is driven from source through buffers alone."""
    for _ in range(32):
        if net is None:
            return False
        if net == source:
            return True
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None or not driver.getMaster().getName().startswith("BUF"):
            return False
        net = driver.findITerm("A").getNet()
    return False


def next_in_chain(net):
    """The scan flops and scan_out ports that a net reaches through buffers and inverters."""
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
                found.append(inst)
            elif master.startswith(("BUF", "INV", "HB")):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    pending.append(output)
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out"):
                found.append(bterm.getName())
    return found


def check_chains(block, scan_flops):
    visited = set()
    lengths = []
    for chain in range(8):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        length = 0
        end = None
        while net is not None:
            reached = next_in_chain(net)
            if len(reached) != 1:
                fail(f"chain {chain} branches or stops after {length} flops")
                break
            step = reached[0]
            if isinstance(step, str):
                end = step
                break
            if step.getName() in visited:
                fail(f"chain {chain} meets {step.getName()} twice")
                break
            visited.add(step.getName())
            length += 1
            net = step.findITerm("QN").getNet()
        if end != f"scan_out[{chain}]":
            fail(f"chain {chain} ends at {end}")
        lengths.append(length)
        note(f"chain {chain}: {length} flops to {end}")
    missing = len(scan_flops) - len(visited)
    if missing:
        fail(f"{missing} scan flops on no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"chain lengths {min(lengths)} to {max(lengths)} are unbalanced")


def check_macros(block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for i, macro in enumerate(macros):
        for other in macros[i + 1:]:
            if macro.getBBox().getBox().overlaps(other.getBBox().getBox()):
                fail(f"macro {macro.getName()} overlaps {other.getName()}")
    blockages = list(block.getBlockages())
    note(f"{len(macros)} macros, {len(blockages)} placement blockages")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed tile to its floorplan and scan targets.")
    parser.add_argument("--db", required=True, help="placed database")
    parser.add_argument("--settings", required=True, help="the tile's setup file")
    parser.add_argument("--chains", action="store_true", help="require stitched scan chains")
    args = parser.parse_args()

    note(f"reading settings {args.settings}")
    settings = read_settings(args.settings)
    for name in ("TILE_OUTLINE", "TILE_MARGIN", "MAX_ROUTING_LAYER"):
        if name not in settings:
            sys.exit(f"check_floorplan: {name} is not set in {args.settings}")
    numbers(settings, "TILE_OUTLINE", 2)
    numbers(settings, "TILE_MARGIN", 1)
    max_layer = layer_number(MAX_LAYER)
    layer_number(settings["MAX_ROUTING_LAYER"])

    note(f"reading {args.db}")
    if not os.path.isfile(args.db):
        sys.exit(f"check_floorplan: missing database {args.db}")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.db)
    except Exception as error:
        sys.exit(f"check_floorplan: cannot read {args.db}: {error}")
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"check_floorplan: {args.db} holds no block")

    note("outline")
    check_outline(block, settings)
    note("utilization")
    check_utilization(block)
    note("pins")
    check_pins(block, max_layer)
    note("layers")
    check_layers(block, settings, max_layer)
    note("scan")
    check_scan(block, settings, args.chains)
    note("macros")
    check_macros(block)

    if failures:
        sys.exit(f"check_floorplan: {len(failures)} failures")
    note("passed")


main()
