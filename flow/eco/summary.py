# Functional ECO report and judgement

import argparse
import json
import math
import os
import sys


def fail(message):
    sys.exit(f"eco_summary: FAIL {message}")


def say(message):
    print(f"eco_summary: {message}", flush=True)


def read_table(path):
    """Endpoint, setup slack and hold slack (ps) from report.tcl."""
    table = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    fail(f"{path}: unparsed line '{line.strip()}'")
                table[fields[0]] = (number(fields[1]), number(fields[2]))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if "design:worst" not in table:
        fail(f"{path} has no design line")
    return table


def number(text):
    try:
        value = float(text)
    except ValueError:
        fail(f"slack '{text}' is not a number")
    return value if math.isfinite(value) and abs(value) < 1e29 else math.inf


def read_pairs(path):
    pairs = []
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                if line.strip():
                    pairs.append(line.rstrip("\n").split("\t"))
    return pairs


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def endpoint_pin(endpoint):
    if endpoint["kind"] == "port":
        return endpoint["key"]
    if endpoint["kind"] == "flop":
        name = endpoint.get("old_name") or endpoint["new_name"]
        return f"{name}/{endpoint['pin']}"
    return f"{endpoint['key']}/{endpoint['pin']}"


def show(value):
    return "-" if value is None else ("inf" if value == math.inf else f"{value:+.2f}")


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else math.inf


def main():
    parser = argparse.ArgumentParser(description="Write the ECO report and judge its timing.")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--records", required=True, help="folder of the apply and repair records")
    parser.add_argument("--before", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--after", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--report", required=True)
    parser.add_argument("--toml", required=True)
    parser.add_argument("--watch", default="trig_in", help="input whose paths must not lose slack")
    args = parser.parse_args()

    with open(args.patch) as handle:
        patch = json.load(handle)
    before = {"slow": read_table(args.before[0]), "fast": read_table(args.before[1])}
    after = {"slow": read_table(args.after[0]), "fast": read_table(args.after[1])}
    say(f"{len(before['slow'])} endpoints before, {len(after['slow'])} after")

    # endpoints that the patch or the chains change
    changed = {}
    for endpoint in patch["changed_endpoints"]:
        if endpoint["pin"] != "CLK":
            changed[endpoint_pin(endpoint)] = endpoint
    chain_pins = {fields[0] for fields in read_pairs(os.path.join(args.records, "chain_pins.tsv"))}
    dropped = {flop["name"] for flop in patch["removed_flops"]}
    new = {flop["name"] for flop in patch["new_flops"]}
    for table in list(before.values()) + list(after.values()):
        missing = [pin for pin in changed if changed[pin]["reason"] == "changed" and pin not in table]
        if missing:
            fail(f"changed endpoint {missing[0]} has no slack in a table")

    # setup at the slow corner, hold at the fast one
    rows = []
    for pin in sorted(changed):
        rows.append((pin, changed[pin]["reason"],
                     before["slow"].get(pin, (None, None))[0], after["slow"][pin][0],
                     before["fast"].get(pin, (None, None))[1], after["fast"][pin][1]))
    watched = args.watch
    for table in list(before.values()) + list(after.values()):
        if f"from:{watched}:max" not in table or f"from:{watched}:min" not in table:
            fail(f"no paths from {watched} in a table")
    trigger = [("setup, SS", before["slow"][f"from:{watched}:max"][0], after["slow"][f"from:{watched}:max"][0]),
               ("hold, FF", before["fast"][f"from:{watched}:min"][1], after["fast"][f"from:{watched}:min"][1])]

    # unchanged endpoints, start against result
    drops = []
    unchanged = {"setup": ([], []), "hold": ([], [])}
    for pin, (setup_before, _) in before["slow"].items():
        if ":" in pin or pin in changed or pin in chain_pins or pin.split("/")[0] in dropped:
            continue
        if pin not in after["slow"] or pin not in after["fast"] or pin not in before["fast"]:
            fail(f"unchanged endpoint {pin} is missing after the ECO")
        hold_before = before["fast"][pin][1]
        setup_after = after["slow"][pin][0]
        hold_after = after["fast"][pin][1]
        unchanged["setup"][0].append(setup_before)
        unchanged["setup"][1].append(setup_after)
        unchanged["hold"][0].append(hold_before)
        unchanged["hold"][1].append(hold_after)
        for kind, old, new_value in (("setup", setup_before, setup_after), ("hold", hold_before, hold_after)):
            if old != math.inf and new_value < old:
                drops.append((old - new_value, pin, kind, old, new_value))
    drops.sort(reverse=True)
    count = len(unchanged["setup"][0])

    # counts
    counts = {}
    for name in ("apply_counts.tsv", "repair_counts.tsv"):
        for fields in read_pairs(os.path.join(args.records, name)):
            counts[fields[0]] = fields[1]
    removed = read_pairs(os.path.join(args.records, "apply_removed.tsv"))
    removed += read_pairs(os.path.join(args.records, "repair_removed.tsv"))
    kinds = {}
    for _, reason in removed:
        kind = reason.split(",")[0]
        kinds[kind] = kinds.get(kind, 0) + 1

    # every start cell where it stood, unless removed
    failures = []
    final = {fields[0]: fields[1:] for fields in read_pairs(os.path.join(args.records, "final_cells.tsv"))}
    start = {fields[0]: fields[1:] for fields in read_pairs(os.path.join(args.records, "start_cells.tsv"))}
    if not start or not final:
        fail("no cell records of the start or the result")
    removed_names = {name for name, _ in removed}
    moved = [name for name, record in start.items()
             if plain(name) not in removed_names and final.get(name) != record]
    for name in moved[:10]:
        failures.append(f"start cell {name} is {' '.join(final.get(name, ['gone']))}, "
                        f"was {' '.join(start[name])}")
    if len(moved) > 10:
        failures.append(f"{len(moved) - 10} more start cells moved, resized or gone")
    say(f"{len(start)} start cells, {len(removed_names)} removed, {len(moved)} moved, resized or gone")
    counts["start_cells_moved"] = str(len(moved))

    # timing
    # The new clock and scan enable buffers load the start's clock feeds,
    # and the new wires couple into their neighbours, so unchanged paths
    # move by a picosecond or so. Such a loss is reported; a violation, or
    # a new load on a watched input, fails the stage.
    losses = []
    for kind, corner in (("setup", "SS"), ("hold", "FF")):
        old, new_values = unchanged[kind]
        if worst(new_values) < 0:
            failures.append(f"worst {kind} slack of the unchanged endpoints at {corner} is "
                            f"{worst(new_values):+.2f} ps (start {worst(old):+.2f} ps)")
        elif worst(new_values) < worst(old):
            losses.append(f"worst {kind} slack of the unchanged endpoints at {corner} fell from "
                          f"{worst(old):+.2f} to {worst(new_values):+.2f} ps")
    for label, old, new_value in trigger:
        if new_value < 0:
            failures.append(f"{watched} {label} is {new_value:+.2f} ps (start {old:+.2f} ps)")
        elif new_value < old:
            losses.append(f"{watched} {label} fell from {old:+.2f} to {new_value:+.2f} ps")
    for port in watched.split():
        if int(counts.get(f"port_load_{port}", 0)):
            failures.append(f"{counts[f'port_load_{port}']} new loads on {port}")
    for row in rows:
        if row[3] < 0 or row[5] < 0:
            failures.append(f"changed endpoint {row[0]} misses timing ({row[3]:+.2f} ps SS setup, "
                            f"{row[5]:+.2f} ps FF hold)")

    # report
    lines = ["# Functional ECO of release 1.1 on the routed top", ""]
    lines += ["## Counts", "", "| item | count |", "|---|---|"]
    lines.append(f"| changed or new endpoints | {len(patch['changed_endpoints'])} |")
    lines.append(f"| gates copied from the new netlist | {len(patch['gates'])} |")
    lines.append(f"| new flops | {len(patch['new_flops'])} |")
    for key in sorted(counts):
        lines.append(f"| {key.replace('_', ' ')} | {counts[key]} |")
    for kind in sorted(kinds):
        lines.append(f"| start cells removed: {kind} | {kinds[kind]} |")
    lines += ["", "## Changed endpoints", "",
              "Setup slack at SS and hold slack at FF in ps, from extracted wires; a new flop has no start.", "",
              "| endpoint | reason | setup before | setup after | hold before | hold after |",
              "|---|---|---|---|---|---|"]
    for pin, reason, setup_old, setup_new, hold_old, hold_new in rows:
        lines.append(f"| `{pin}` | {reason} | {show(setup_old)} | {show(setup_new)} | {show(hold_old)} | {show(hold_new)} |")
    lines += ["", f"## Paths from {watched}", "", "| check | before | after |", "|---|---|---|"]
    for label, old, new_value in trigger:
        lines.append(f"| {label} | {show(old)} | {show(new_value)} |")
    lines += ["", "## Unchanged endpoints", "",
              f"{count} endpoints are compared. The worst slack is taken over them alone.", "",
              "| check | before | after |", "|---|---|---|",
              f"| worst setup, SS | {show(worst(unchanged['setup'][0]))} | {show(worst(unchanged['setup'][1]))} |",
              f"| worst hold, FF | {show(worst(unchanged['hold'][0]))} | {show(worst(unchanged['hold'][1]))} |",
              "", f"{sum(1 for drop in drops if drop[0] > 1.0)} of them lost more than 1 ps. The largest losses:", "",
              "| endpoint | check | before | after |", "|---|---|---|---|"]
    for _, pin, kind, old, new_value in drops[:10]:
        lines.append(f"| `{pin}` | {kind} | {show(old)} | {show(new_value)} |")
    lines += ["", "## Result", ""]
    lines += [f"- FAIL: {failure}" for failure in failures]
    lines += [f"- loss: {loss}" for loss in losses]
    if not failures:
        lines.append(f"- No violation, and no new load on {watched}.")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"wrote {args.report}")

    # frozen exceptions
    toml = ["# Start cells that the functional ECO of release 1.1 removes, and the",
            "# registers that it adds, for the except list of [frozen].",
            "except = ["]
    for name, reason in sorted(removed):
        toml.append(f"  {json.dumps(name)},  # removed: {reason}")
    for name in sorted(new):
        toml.append(f"  {json.dumps(name)},  # added: new register of release 1.1")
    toml.append("]")
    with open(args.toml, "w") as handle:
        handle.write("\n".join(toml) + "\n")
    say(f"wrote {args.toml}: {len(removed)} removed, {len(new)} added")

    for loss in losses:
        say(f"loss: {loss}")
    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    say("passed")


if __name__ == "__main__":
    main()
