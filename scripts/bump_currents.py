# Bump currents from a static IR run

import argparse
import collections
import csv
import math
import re
import sys
import tomllib
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
SCALE = 10000  # coordinates held in units of 0.1 nm, the CSV's resolution

failures = []


def fail(message):
    failures.append(message)
    print(f"bump_currents: FAIL {message}", flush=True)


def note(message):
    print(f"bump_currents: {message}", flush=True)


class CannotRun(Exception):
    pass


def to_units(micron):
    return round(float(micron) * SCALE)


def to_um(units):
    return units / SCALE


def read_bumps(sources, net, strap_width, points_per_bump):
    """The net's bumps, each a pad of touching feed squares along one strap."""
    points = sources.get(net)
    if not isinstance(points, list) or not points:
        raise CannotRun(f"power.sources.{net} is missing or empty")
    columns = collections.defaultdict(list)
    for point in points:
        if not (isinstance(point, list) and len(point) == 3 and isinstance(point[0], str)
                and all(isinstance(value, (int, float)) for value in point[1:])):
            raise CannotRun(f"power.sources.{net}: {point!r} is not [layer, x, y]")
        columns[point[0], to_units(point[1])].append(to_units(point[2]))

    # join feed points whose squares touch into one pad
    # Sign-off feeds each point over a square as wide as the strap under it, so the pad is one strap wide.
    width = to_units(strap_width)
    half = width // 2
    bumps = []
    for (layer, x), ys in sorted(columns.items()):
        ys.sort()
        if len(set(ys)) != len(ys):
            raise CannotRun(f"power.sources.{net}: a feed point at x = {to_um(x):g} um is listed twice")
        groups = [[ys[0]]]
        for y in ys[1:]:
            if y - groups[-1][-1] <= width:
                groups[-1].append(y)
            else:
                groups.append([y])
        for group in groups:
            centre = (group[0] + group[-1]) / 2
            if len(group) != points_per_bump:
                fail(f"{net} bump at ({to_um(x):g}, {to_um(centre):g}) um has {len(group)} feed points, "
                     f"not {points_per_bump}")
            bumps.append({"layer": layer, "x": x, "y": centre, "points": group, "half": half,
                          "box": (x - half, group[0] - half, x + half, group[-1] + half)})
    return bumps


def read_run_script(path):
    """Supply voltage, instance powers and source boxes that the solver was given."""
    try:
        text = path.read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    found = {}
    for name in ("volts", "watts", "sources"):
        match = re.search(rf"^set ::so::{name} (.*)$", text, re.MULTILINE)
        if not match:
            raise CannotRun(f"{path.name} sets no ::so::{name}")
        found[name] = match.group(1)

    # undo Tcl quoting, as the solver's lookup sees the names
    words = [re.sub(r"\\(.)", r"\1", word) for word in re.findall(r'"((?:[^"\\]|\\.)*)"', found["watts"])]
    if not words or len(words) % 2:
        raise CannotRun(f"{path.name}: ::so::watts is not a list of name and power")
    try:
        watts = {name: float(value) for name, value in zip(words[0::2], words[1::2])}
        volts = float(found["volts"].strip('"'))
    except ValueError as error:
        raise CannotRun(f"{path.name}: {error}")
    boxes = re.findall(r'\[list "([^"]+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', found["sources"])
    if not boxes or found["sources"].count("[list") != 2 * len(boxes) + 1:
        raise CannotRun(f"{path.name}: ::so::sources is not a list of layer and box")
    return volts, watts, [(layer, *map(int, box)) for layer, *box in boxes]


def read_log(path):
    """Total power (value, half of its last printed digit) and resistor count from the solver's report."""
    try:
        text = path.read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    power = re.search(r"^Total power\s*:\s*(\d+)\.(\d+)e([+-]\d+) W", text, re.MULTILINE)
    resistors = re.search(r"^Number of resistors\s*:\s*(\d+)", text, re.MULTILINE)
    if not power or not resistors:
        raise CannotRun(f"{path.name} gives no total power or no resistor count")
    whole, digits, exponent = power.groups()
    value = float(f"{whole}.{digits}e{exponent}")
    return value, 0.5 * 10 ** (int(exponent) - len(digits)), int(resistors.group(1))


def read_pins(path):
    """Instances that have a supply pin node on the net."""
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream)
            if reader.fieldnames is None or "Instance" not in reader.fieldnames:
                raise CannotRun(f"{path.name} has no Instance column")
            return {row["Instance"].replace("\\", "") for row in reader}
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")


def analyse(net, ir, bumps, dbu, west_of_um):
    result = {"net": net, "bumps": bumps}
    stem = ir / net

    # check the pads against the solver's own source boxes
    volts, watts, boxes = read_run_script(Path(f"{stem}.tcl"))
    given = collections.Counter((layer, *(value * SCALE // dbu for value in box)) for layer, *box in boxes)
    modelled = collections.Counter((bump["layer"], bump["x"] - bump["half"], y - bump["half"],
                                    bump["x"] + bump["half"], y + bump["half"])
                                   for bump in bumps for y in bump["points"])
    if given != modelled:
        only_run, only_list = given - modelled, modelled - given
        layer, left, low, right, high = next(iter(only_run or only_list))
        fail(f"{net}: the run was fed at {sum(given.values())} squares and the sources list gives "
             f"{sum(modelled.values())}, with {sum(only_run.values())} only in the run and "
             f"{sum(only_list.values())} only in the list, such as {layer} ({to_um(left):g}, {to_um(low):g}) - "
             f"({to_um(right):g}, {to_um(high):g}) um")
    else:
        note(f"{net}: {len(boxes)} feed squares of the run match the sources list")

    # add up the load the solver was given
    # The current file has no rows for the pin connections, so the load comes from the instance powers instead.
    pins = read_pins(Path(f"{stem}.voltage.csv"))
    loaded = pins & watts.keys()
    result["rail"] = sum(watts[name] for name in loaded) / volts
    note(f"{net}: {len(loaded)} of {len(pins)} instances with a pin on the net have power, "
         f"{len(watts.keys() - pins)} with power have none; load {result['rail'] * 1e3:.3f} mA at {volts:g} V")
    log_power, log_step, log_resistors = read_log(Path(f"{stem}.log"))
    if abs(log_power - result["rail"] * volts) > log_step:
        fail(f"{net}: the solver reports {log_power:g} W in total, the instance powers add up to "
             f"{result['rail'] * volts:.5g} W")

    # read the segments, vias and their currents
    path = Path(f"{stem}.current.csv")
    feed_layers = {bump["layer"] for bump in bumps}
    rows, seen, nodes_on_feed_layer = [], set(), set()
    try:
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            if next(reader, None) != HEADER:
                raise CannotRun(f"{path.name} does not begin with the solver's header")
            for number, row in enumerate(reader, start=2):
                try:
                    if len(row) != 7:
                        raise ValueError(f"{len(row)} fields")
                    first = (row[0], to_units(row[1]), to_units(row[2]))
                    second = (row[3], to_units(row[4]), to_units(row[5]))
                    current = float(row[6])
                except ValueError as error:
                    raise CannotRun(f"{path.name} line {number} cannot be read ({error})")
                if not math.isfinite(current) or current < 0:
                    raise CannotRun(f"{path.name} line {number}: current {row[6]} is not a magnitude")
                pair = (first, second) if first <= second else (second, first)
                if pair in seen:
                    raise CannotRun(f"{path.name} line {number} repeats a connection")
                seen.add(pair)
                rows.append((first, second, current))
                for node in (first, second):
                    if node[0] in feed_layers:
                        nodes_on_feed_layer.add(node)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    note(f"{net}: {len(rows)} connections read from {path.name}")
    if len(rows) != log_resistors:
        fail(f"{net}: {path.name} holds {len(rows)} connections, the solver reports {log_resistors} resistors")

    # find the nodes held at the supply
    # The solver holds every grid node under a feed square at the supply through a branch that the current file
    # leaves out, so a bump carries what flows across the edge of its pad.
    owner = {}
    for index, bump in enumerate(bumps):
        left, low, right, high = bump["box"]
        inside = [node for node in nodes_on_feed_layer
                  if node[0] == bump["layer"] and left <= node[1] <= right and low <= node[2] <= high]
        if not inside:
            fail(f"{net} bump at ({to_um(bump['x']):g}, {to_um(bump['y']):g}) um covers no node of the grid")
        owner.update((node, index) for node in inside)
        absent = [y for y in bump["points"] if (bump["layer"], bump["x"], y) not in nodes_on_feed_layer]
        if absent:
            more = f" and {len(absent) - 1} more of that bump" if len(absent) > 1 else ""
            fail(f"{net}: no grid node at feed point ({to_um(bump['x']):g}, {to_um(absent[0]):g}) um{more}, "
                 f"so connections around it are missing")
    note(f"{net}: {len(owner)} grid nodes are held at the supply under {len(bumps)} bumps")

    # sum what crosses each pad's edge
    currents = [0.0] * len(bumps)
    by_kind = collections.Counter()
    # Connections between two held nodes, even of two bumps along a strap, carry only rounding.
    held_to_held = 0.0
    for first, second, current in rows:
        one, other = owner.get(first), owner.get(second)
        if one is None and other is None:
            continue
        if one is not None and other is not None:
            held_to_held += current
            continue
        currents[one if one is not None else other] += current
        by_kind["via" if first[0] != second[0] else "segment"] += current
    for bump, current in zip(bumps, currents):
        bump["current"] = current
    total = sum(currents)
    note(f"{net}: {total * 1e3:.3f} mA leaves the pads, {by_kind['via'] * 1e3:.3f} mA by vias and "
         f"{by_kind['segment'] * 1e3:.3f} mA along the straps; {held_to_held * 1e3:.2e} mA between held nodes")

    # compare with the load
    result["sum"] = total
    result["difference"] = total - result["rail"]
    result["share"] = 100 * result["difference"] / result["rail"] if result["rail"] else math.inf
    west = [bump for bump in bumps if to_um(bump["x"]) < west_of_um]
    east = [bump for bump in bumps if to_um(bump["x"]) >= west_of_um]
    result["west"] = west
    result["west_current"] = sum(bump["current"] for bump in west)
    result["west_top"] = max(west, key=lambda bump: bump["current"], default=None)
    result["east_top"] = max(east, key=lambda bump: bump["current"], default=None)
    return result


def place(bump):
    if bump is None:
        return "none"
    return f"{bump['current'] * 1e3:.2f} mA at ({to_um(bump['x']):g}, {to_um(bump['y']):g}) um"


def main():
    parser = argparse.ArgumentParser(description="Current of every bump from a sign-off IR run.")
    parser.add_argument("--ir", required=True, type=Path, help="the run's ir folder")
    parser.add_argument("--sources", required=True, type=Path, help="TOML with [power] sources.NET")
    parser.add_argument("--csv", type=Path, help="write every bump's current here")
    parser.add_argument("--nets", nargs="+", help="default: every net in the sources")
    parser.add_argument("--strap-width", type=float, default=1.6, help="M9 strap width, um")
    parser.add_argument("--points-per-bump", type=int, default=10)
    parser.add_argument("--dbu", type=int, default=1000, help="database units per um of the layout")
    parser.add_argument("--tiles-x", type=float, default=101.952, help="west edge of the tile row, um")
    parser.add_argument("--tolerance", type=float, default=0.5, help="allowed rail mismatch, percent")
    args = parser.parse_args()

    # read the feed points
    try:
        with open(args.sources, "rb") as stream:
            sources = tomllib.load(stream).get("power", {}).get("sources")
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {args.sources}: {error}")
        return 1
    if not isinstance(sources, dict) or not sources:
        fail(f"{args.sources} has no [power] sources")
        return 1

    results = []
    for net in args.nets or sorted(sources):
        note(f"{net}: reading {args.ir / net}.*")
        try:
            bumps = read_bumps(sources, net, args.strap_width, args.points_per_bump)
            results.append(analyse(net, args.ir, bumps, args.dbu, args.tiles_x))
        except CannotRun as error:
            fail(f"{net}: {error}")

    # check the rail current
    for result in results:
        verdict = "ok" if abs(result["share"]) <= args.tolerance else "FAIL"
        print(f"{result['net']}: bumps {result['sum'] * 1e3:.3f} mA, load {result['rail'] * 1e3:.3f} mA, "
              f"difference {result['difference'] * 1e3:+.4f} mA ({result['share']:+.4f}%) {verdict}", flush=True)
        if verdict != "ok":
            fail(f"{result['net']}: the bumps and the load differ by {result['share']:+.3f}%, "
                 f"more than {args.tolerance:g}%")

    # report the figures
    if results:
        rows = [("rail current (load)", lambda net: f"{net['rail'] * 1e3:.2f} mA"),
                ("bumps together", lambda net: f"{net['sum'] * 1e3:.2f} mA"),
                ("bump sites", lambda net: str(len(net["bumps"]))),
                ("mean current per bump", lambda net: f"{net['sum'] * 1e3 / len(net['bumps']):.2f} mA"),
                ("highest bump over the tiles", lambda net: place(net["east_top"])),
                ("highest bump west of the tiles", lambda net: place(net["west_top"])),
                ("bumps west of the tiles, together",
                 lambda net: f"{net['west_current'] * 1e3:.2f} mA on {len(net['west'])} bumps")]
        table = [["figure", *(result["net"] for result in results)]]
        table += [[label, *(show(result) for result in results)] for label, show in rows]
        widths = [max(len(line[column]) for line in table) for column in range(len(table[0]))]
        print()
        for line in table:
            print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
        print()

    # write every bump
    if args.csv and results:
        with open(args.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["net", "x_um", "y_um", "current_mA"])
            for result in results:
                for bump in sorted(result["bumps"], key=lambda bump: (bump["x"], bump["y"])):
                    writer.writerow([result["net"], f"{to_um(bump['x']):.3f}", f"{to_um(bump['y']):.3f}",
                                     f"{bump['current'] * 1e3:.4f}"])
        note(f"wrote {sum(len(result['bumps']) for result in results)} bumps to {args.csv}")

    if failures:
        print(f"bump_currents: FAIL ({len(failures)} problems)", flush=True)
        return 1
    print("bump_currents: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
