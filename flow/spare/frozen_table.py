#!/usr/bin/env python3
"""Frozen table and goals of a spare configuration."""

import argparse
import os
import sys


def counts(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            key, value = line.rstrip("\n").split("\t")
            values[key] = int(value) if value.lstrip("-").isdigit() else value
    return values


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="start database, from the repository root")
parser.add_argument("--records", required=True, help="records folder of the spare stage")
options = parser.parse_args()

place = counts(os.path.join(options.records, "place_counts.tsv"))
compare = counts(os.path.join(options.records, "compare_counts.tsv"))
flops = []
with open(os.path.join(options.records, "spares.tsv")) as handle:
    header = handle.readline().rstrip("\n").split("\t")
    for line in handle:
        row = dict(zip(header, line.rstrip("\n").split("\t")))
        if row["clock"]:
            flops.append((row["name"], row["clock"]))
if len(flops) != place["flops"]:
    sys.exit(f"frozen_table: FAIL {len(flops)} spare flops listed, {place['flops']} placed")

print(f"""# Written by flow/spare/frozen_table.py from the spare stage's records.
# The rebuilt check holds this copy equal to the one that the stage writes.
[frozen]
start = "{options.start}"
keep = ["pins", "outline", "placement", "clock_tree"]
reason = "spare flops, each clocked from the leaf net beside its cluster so that no register pin is left unclocked"
except = [""")
for name, clock in flops:
    print(f'  "{name}",  # spare flop on {clock}')
print("]")
print(f"""
# No start cell moves, changes size or goes, fill aside. Cells added: the
# spares and their ties. Nets rerouted: the {place['leaf_nets']} leaf nets that take a spare
# flop, the {place['tie_nets']} new tie nets, the {compare['over_spares']} nets whose wires crossed the
# spares' own metal, the {compare['router_moved']} held nets in the way of the spare nets and the
# {compare['cleanup_moved']} nets that the clean-up route moved.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = {place['spare_cells']}

[[goal]]
figure = "nets_rerouted"
max = {place['leaf_nets'] + place['tie_nets'] + compare['over_spares'] + compare['router_moved'] + compare['cleanup_moved']}""")
