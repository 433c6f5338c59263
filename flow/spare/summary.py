#!/usr/bin/env python3
"""Spare stage report."""

import argparse
import csv
import math
import os
import sys
from collections import Counter, defaultdict


def counts(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            key, value = line.rstrip("\n").split("\t")
            values[key] = value
    return values


def timing(path, clock_only=False):
    table = {"end": {}, "reference": {}, "mean_arrival": {}, "from": {}, "worst": None, "clock_slew": None}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "end":
                table["end"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif kind in ("reference", "mean_arrival"):
                table[kind][fields[1]] = fields[2]
            elif kind == "from":
                table["from"][(fields[1], fields[2])] = float(fields[3]) if fields[3] != "INF" else None
            elif kind == "worst":
                table["worst"] = (float(fields[1]), float(fields[2]))
            elif kind == "clock_slew":
                table["clock_slew"] = (float(fields[1]), fields[2], int(fields[3]))
            else:
                raise SystemExit(f"eco: FAIL unknown line in {path}: {line.strip()}")
    if table["worst"] is None and not clock_only:
        raise SystemExit(f"eco: FAIL {path} has no worst slack")
    if table["clock_slew"] is None:
        raise SystemExit(f"eco: FAIL {path} has no clock-pin slew")
    return table


def ps(value):
    return "" if value is None else f"{value:+.2f}"


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--records", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--toml", required=True)
parser.add_argument("--clock-slew-limit", type=float, required=True,
                    help="clock-pin slew limit at the typical corner, ps")
options = parser.parse_args()
records = options.records

spares = list(csv.DictReader(open(os.path.join(records, "spares.tsv")), delimiter="\t"))
place = counts(os.path.join(records, "place_counts.tsv"))
compare = counts(os.path.join(records, "compare_counts.tsv"))
route_time = counts(os.path.join(records, "route_time.tsv"))
stage_time = counts(os.path.join(records, "stage_time.tsv"))
with open(os.path.join(records, "clean_left.tsv")) as handle:
    left = [line for line in handle if line.strip()]
with open(os.path.join(records, "let_go.txt")) as handle:
    let_go = [line for line in handle if line.strip()]
before = {corner: timing(os.path.join(records, f"start_{corner}.tsv")) for corner in ("SS", "FF")}
after = {corner: timing(os.path.join(records, f"result_{corner}.tsv")) for corner in ("SS", "FF")}
before["TT"] = timing(os.path.join(records, "start_TT.tsv"), clock_only=True)
after["TT"] = timing(os.path.join(records, "result_TT.tsv"), clock_only=True)

lines = [f"# Spare cells, {options.level}", ""]

# Spares by type
by_master = Counter(row["master"] for row in spares)
area_by_master = defaultdict(float)
for row in spares:
    area_by_master[row["master"]] += float(row["area_um2"])
total_area = sum(area_by_master.values())
lines += ["| cell | count | area (um2) |", "|---|---|---|"]
for master in sorted(by_master):
    lines.append(f"| {master} | {by_master[master]} | {area_by_master[master]:.3f} |")
lines.append(f"| all | {len(spares)} | {total_area:.3f} |")
lines.append("")
kinds = Counter(row["kind"] for row in {row["cluster"]: row for row in spares}.values())
lines.append(f"{place['clusters']} clusters ({kinds.get('full', 0)} full, {kinds.get('small', 0)} small), "
             f"{place['flops']} spare flops on {place['leaf_nets']} leaf nets, {place['tie_nets']} tie nets. "
             f"The logic cell farthest from a full cluster lies {place['farthest_um']} um from it.")
lines.append("")

# Cells and nets against the start
lines += ["| figure | count |", "|---|---|",
          f"| cells added (spares and ties) | {compare['cells_added']} |",
          f"| fillers removed under the spares | {compare['fill_removed']} |",
          f"| fillers added in the holes | {compare['fill_added']} |",
          f"| start nets rerouted | {compare['nets_rerouted']} |",
          f"| of them leaf nets that take a spare flop | {compare['leaf_nets_rerouted']} |",
          f"| of them nets with wires over the spares' own metal | {compare['over_spares']} |",
          f"| of them held nets in the way of the spare nets | {compare['router_moved']} |",
          f"| of them nets that the clean-up route moved | {compare['cleanup_moved']} |",
          f"| clock nets rerouted beyond the leaf nets that take a spare flop | {compare['clock_nets_moved']} |",
          f"| fillers kept under clock wires on the spares' layers | {place['fill_kept_clock']} |",
          f"| kept nets let go by the clean-up route | {len(let_go)} |",
          f"| router violations left among kept nets, supply wiring and start cells | {len(left)} |",
          f"| new tie nets | {compare['new_nets']} |",
          f"| route wall time (s) | {route_time['route_seconds']} |",
          f"| stage wall time (s) | {stage_time['stage_seconds']} |", ""]

# Slack before and after
lines += ["| slack (ps) | start | result |", "|---|---|---|"]
for corner, index, label in (("SS", 0, "setup"), ("SS", 1, "hold"), ("FF", 0, "setup"), ("FF", 1, "hold")):
    start_value = before[corner]["worst"][index]
    result_value = after[corner]["worst"][index]
    lines.append(f"| {label} at {corner} | {start_value:+.2f} | {result_value:+.2f} |")
for (port, delay), value in sorted(before["SS"]["from"].items()):
    for corner in ("SS", "FF"):
        lines.append(f"| {port} {'setup' if delay == 'max' else 'hold'} at {corner} | "
                     f"{ps(before[corner]['from'][(port, delay)])} | {ps(after[corner]['from'].get((port, delay)))} |")
for corner in ("TT", "SS", "FF"):
    slew, pin, pins = after[corner]["clock_slew"]
    lines.append(f"| largest clock-pin slew at {corner} (ps; result at {pin}, {pins} pins) | "
                 f"{before[corner]['clock_slew'][0]:.2f} | {slew:.2f} |")
lines.append("")
lines += ["| budget reference | corner | start | result |", "|---|---|---|---|"]
for corner in ("SS", "FF"):
    for clock, pin in sorted(before[corner]["reference"].items()):
        lines.append(f"| {clock} | {corner} | {pin} | {after[corner]['reference'].get(clock, '')} |")
lines.append("")

# Endpoints that lost the most slack, in ps as the constraints give it
worst = []
for corner in ("SS", "FF"):
    for pin, (setup, hold) in before[corner]["end"].items():
        if pin not in after[corner]["end"]:
            continue
        new_setup, new_hold = after[corner]["end"][pin]
        # An unconstrained check (infinite slack) has no change to rank: inf
        # minus inf is NaN, which no sort can place.
        for check, old, new in (("setup", setup, new_setup), ("hold", hold, new_hold)):
            if math.isfinite(old) and math.isfinite(new):
                worst.append((new - old, corner, check, pin, old, new))
worst.sort()
lines += ["| endpoint | check | start (ps) | result (ps) |", "|---|---|---|---|"]
for change, corner, check, pin, old, new in worst[:10]:
    lines.append(f"| {pin} | {check} at {corner} | {old:+.2f} | {new:+.2f} |")
lines.append("")

failures = []
for corner in ("SS", "FF"):
    setup, hold = after[corner]["worst"]
    if setup < 0 or hold < 0:
        failures.append(f"negative slack at {corner}: setup {setup:+.2f} ps, hold {hold:+.2f} ps")
slew, pin, pins = after["TT"]["clock_slew"]
if slew > options.clock_slew_limit:
    failures.append(f"clock-pin slew at TT {slew:.2f} ps at {pin}, over the limit of {options.clock_slew_limit:g} ps")
for failure in failures:
    lines.append(f"FAIL {failure}")
with open(options.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")

# Spare flops join the clock tree
with open(options.toml, "w") as handle:
    for row in spares:
        if row["clock"]:
            handle.write(f'  "{row["name"]}",  # spare flop on leaf {row["clock"]}\n')

print("\n".join(lines))
if failures:
    sys.exit(1)
