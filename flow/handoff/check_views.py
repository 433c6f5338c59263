#!/usr/bin/env python3
"""Handoff view checks"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

failures = []


def report(ok, text):
    print(f"check: {'pass' if ok else 'FAIL'} {text}", flush=True)
    if not ok:
        failures.append(text)
    return ok


def readable(path):
    path = Path(path)
    if not report(path.is_file() and path.stat().st_size > 0, f"{path.name} exists, {size_of(path)}"):
        raise SystemExit(finish())
    return path


def size_of(path):
    return f"{path.stat().st_size / 1e6:.2f} MB" if path.is_file() else "missing"


def finish():
    if failures:
        print(f"check: {len(failures)} failed")
        return 1
    return 0


# GDS

def gds_structures(path):
    """Each structure's element digests (a set), element count and references."""
    data = memoryview(path.read_bytes())
    structures = {}
    name = None
    start = None
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4:
            break
        if kind == 0x06:
            name = bytes(data[position + 4:position + length]).rstrip(b"\0").decode()
            structures[name] = {"shapes": set(), "elements": 0, "references": {}}
        elif kind in (0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x15, 0x2D):
            start = position
        elif kind == 0x12 and name:
            child = bytes(data[position + 4:position + length]).rstrip(b"\0").decode()
            references = structures[name]["references"]
            references[child] = references.get(child, 0) + 1
        elif kind == 0x11 and name and start is not None:
            structures[name]["elements"] += 1
            structures[name]["shapes"].add(hashlib.blake2b(data[start:position + length], digest_size=12).digest())
            start = None
        elif kind == 0x04:
            break
        position += length
    return structures


def check_gds(args):
    path = readable(args.file)
    structures = gds_structures(path)
    referenced = {child for entry in structures.values() for child in entry["references"]}
    tops = sorted(set(structures) - referenced)
    report(tops == [args.design], f"{path.name}: top cell {', '.join(tops) or 'none'}, {len(structures)} cells")
    for item in args.child or []:
        child, count = item.split("=")
        found = structures.get(args.design, {"references": {}})["references"].get(child, 0)
        report(found == int(count), f"{path.name}: {args.design} places {found} {child} (expected {count})")
    if args.same_as:
        other_path = readable(args.same_as)
        other = gds_structures(other_path)
        block = other_path.stem
        report(block in structures and structures[block]["elements"] == other[block]["elements"]
               and structures[block]["shapes"] == other[block]["shapes"]
               and structures[block]["references"] == other[block]["references"],
               f"{path.name}: cell {block} equals that of {other_path.name}"
               f" ({other[block]['elements']} elements, {sum(other[block]['references'].values())} placements)")
        common = sorted(set(other) & set(structures) - {block})
        changed = [cell for cell in common if structures[cell]["shapes"] != other[cell]["shapes"]]
        report(not changed, f"{path.name}: {len(common)} cells that both files hold have the same shapes"
               + (f", {len(changed)} differ ({changed[0]})" if changed else ""))
        doubled = [cell for cell in common if structures[cell]["elements"] > len(structures[cell]["shapes"])]
        if doubled:
            print(f"check: note {path.name}: {len(doubled)} cells hold some shapes more than once (as {doubled[0]})")


# LEF

def lef_macro(path, design):
    text = path.read_text()
    match = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.M | re.S)
    if not match:
        return None
    body = match.group(1)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        use = re.search(r"USE (\w+)", pin)
        layers = {}
        for port in re.findall(r"PORT(.*?)END", pin, re.S):
            layer = None
            for line in port.splitlines():
                found = re.match(r"\s*LAYER (\S+)", line)
                if found:
                    layer = found.group(1)
                elif "RECT" in line and layer:
                    layers[layer] = layers.get(layer, 0) + 1
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "layers": layers}
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    obstruction_layers = sorted(set(re.findall(r"LAYER (\S+)", obstruction.group(1)))) if obstruction else []
    return {"class": re.search(r"CLASS (\w+)", body).group(1), "size": size.groups() if size else None,
            "pins": pins, "obstruction": obstruction_layers}


def check_lef(args):
    path = readable(args.file)
    macro = lef_macro(path, args.design)
    if not report(macro is not None, f"{path.name}: MACRO {args.design}"):
        return
    report(macro["class"] == "BLOCK", f"{path.name}: CLASS {macro['class']}, SIZE {' BY '.join(macro['size'] or ['?'])}")
    signals = [name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    shapeless = [name for name in signals if not macro["pins"][name]["layers"]]
    report(signals and not shapeless, f"{path.name}: {len(signals)} signal pins, {len(shapeless)} without a shape")
    for item in args.supply:
        name, layers = item.split("=")
        pin = macro["pins"].get(name)
        found = pin["layers"] if pin else {}
        shapes = ", ".join(f"{count} on {layer}" for layer, count in sorted(found.items())) or "none"
        report(pin is not None and pin["use"] in ("POWER", "GROUND") and set(layers.split(",")) <= set(found),
               f"{path.name}: PIN {name} USE {pin['use'] if pin else '?'}, PORT shapes {shapes} (expected on {layers})")
    report(bool(macro["obstruction"]), f"{path.name}: OBS on {' '.join(macro['obstruction']) or 'no layer'}")


# Liberty

def liberty_cell(path, design):
    text = path.read_text()
    library = re.search(r"^\s*library\s*\(\s*\"?([^\s\")]+)", text, re.M)
    cell = re.search(r"^\s*cell\s*\(\s*\"?([^\s\")]+)", text, re.M)
    pins = re.findall(r"^\s*(?:pin|bus)\s*\(\s*\"?([^\s\")]+)", text, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    return {"text": text, "library": library and library.group(1), "cell": cell and cell.group(1),
            "pins": pins, "voltage": voltage and float(voltage.group(1)),
            "arcs": len(re.findall(r"^\s*timing\s*\(", text, re.M))}


def clock_to_output(text, clock):
    """First value of each output's rising-edge arc from the clock, in the file's time unit."""
    found = {}
    for pin, body in re.findall(r"^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{(.*?)^\s{0,8}\}", text, re.M | re.S):
        if not re.search(r"direction\s*:\s*output", body):
            continue
        for arc in re.split(r"\btiming\s*\(\s*\)", body)[1:]:
            if re.search(rf'related_pin\s*:\s*"?{re.escape(clock)}"?\s*;', arc) and "rising_edge" in arc:
                rise = re.search(r"cell_rise\s*\([^)]*\)\s*\{.*?values\s*\(\s*\\?\s*\"([^\"]+)\"", arc, re.S)
                if rise:
                    found[pin] = float(rise.group(1).split(",")[0])
                    break
    return found


def check_lib(args):
    path = readable(args.file)
    view = liberty_cell(path, args.design)
    report(view["cell"] == args.design and view["library"] == f"{args.design}_{args.corner}",
           f"{path.name}: library {view['library']}, cell {view['cell']}")
    report(len(view["pins"]) > 0 and view["arcs"] > 0, f"{path.name}: {len(view['pins'])} pins and buses, {view['arcs']} timing groups")
    report(view["voltage"] is not None, f"{path.name}: nom_voltage {view['voltage']}")
    limit = re.search(r"^\s*default_max_transition\s*:\s*([\d.]+)\s*;", view["text"], re.M)
    report(limit is not None and float(limit.group(1)) == 320,
           f"{path.name}: default_max_transition {limit.group(1) if limit else 'missing'} (320 ps expected)")
    inputs = len(re.findall(r"^\s*direction\s*:\s*input\s*;", view["text"], re.M))
    limited = len(re.findall(r"^\s*direction\s*:\s*input\s*;\s*\n\s*max_transition\s*:\s*320\s*;", view["text"], re.M))
    report(inputs > 0 and limited == inputs, f"{path.name}: max_transition 320 on {limited} of {inputs} input pins and buses")
    delays = clock_to_output(view["text"], args.clock)
    report(bool(delays), f"{path.name}: {len(delays)} outputs with a clock-to-output arc from {args.clock}")
    for pin in args.show or []:
        if pin in delays:
            print(f"check: {path.name}: {args.clock} to {pin} {delays[pin]:.4f}")


def check_corners(args):
    views = {corner: liberty_cell(readable(file), args.design) for corner, file in zip(("slow", "typical", "fast"), args.files)}
    delays = {corner: clock_to_output(view["text"], args.clock) for corner, view in views.items()}
    voltages = [views[corner]["voltage"] for corner in ("slow", "typical", "fast")]
    report(None not in voltages and voltages == sorted(voltages), f"{args.design}: nom_voltage slow, typical, fast {voltages}")
    common = sorted(set(delays["slow"]) & set(delays["typical"]) & set(delays["fast"]))
    report(bool(common), f"{args.design}: {len(common)} outputs with a clock-to-output arc at every corner")
    ordered = [pin for pin in common if delays["fast"][pin] < delays["typical"][pin] < delays["slow"][pin]]
    report(common and len(ordered) == len(common),
           f"{args.design}: fast < typical < slow clock-to-output on {len(ordered)} of {len(common)} outputs")
    for pin in (args.show or []) + common[:1]:
        if pin in common:
            print(f"check: {args.design}: {args.clock} to {pin}, slow {delays['slow'][pin]:.4f},"
                  f" typical {delays['typical'][pin]:.4f}, fast {delays['fast'][pin]:.4f}")
            break
    pin_sets = {corner: sorted(view["pins"]) for corner, view in views.items()}
    report(pin_sets["slow"] == pin_sets["typical"] == pin_sets["fast"], f"{args.design}: the same pins at every corner")


# Verilog

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][^ \t(]*)[ \t]+(\\?[^ \t(]+)[ \t]*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def instances(path):
    counts = {}
    text = path.read_text()
    for master, _ in INSTANCE.findall(text):
        if master not in KEYWORDS:
            counts[master] = counts.get(master, 0) + 1
    return text, counts


def check_verilog(args):
    logic_path, physical_path = readable(args.logic), readable(args.physical)
    logic_text, logic = instances(logic_path)
    physical_text, physical = instances(physical_path)
    pattern = re.compile(args.physical_cells)
    for name, text in ((logic_path.name, logic_text), (physical_path.name, physical_text)):
        report(re.search(rf"^module {re.escape(args.design)}\s*\(", text, re.M) is not None, f"{name}: module {args.design}")
    logic_only = sum(count for master, count in logic.items() if pattern.match(master))
    report(logic_only == 0, f"{logic_path.name}: {sum(logic.values())} instances, {logic_only} fill, tap or decap")
    report(".VDD(" not in logic_text, f"{logic_path.name}: no supply connection")
    for kind in args.expect:
        count = sum(value for master, value in physical.items() if re.match(kind, master))
        report(count > 0, f"{physical_path.name}: {count} {kind.rstrip('_')} instances")
    kept = {master: count for master, count in physical.items() if not pattern.match(master)}
    report(kept == logic, f"{physical_path.name}: {sum(physical.values())} instances, the same {sum(kept.values())} logic instances")
    report(".VDD(" in physical_text and ".VSS(" in physical_text, f"{physical_path.name}: VDD and VSS connected")
    for item in args.macro or []:
        master, count = item.split("=")
        report(logic.get(master, 0) == int(count) == physical.get(master, 0),
               f"{args.design}: {logic.get(master, 0)} {master} in both netlists (expected {count})")


# SPEF

def spef_summary(path):
    header = {}
    nets = resistors = 0
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for line in handle:
            digest.update(line)
            if line.startswith(b"*D_NET"):
                nets += 1
            elif line.startswith(b"*RES"):
                resistors += 1
            elif nets == 0 and line.startswith(b"*") and b" " in line:
                key, value = line.decode().split(" ", 1)
                header.setdefault(key, value.strip())
    return header, nets, resistors, digest.hexdigest()


def check_spef(args):
    digests = {}
    for file in args.files:
        path = readable(file)
        header, nets, resistors, digests[path.name] = spef_summary(path)
        report(header.get("*DESIGN") == f'"{args.design}"', f"{path.name}: DESIGN {header.get('*DESIGN')}, DIVIDER {header.get('*DIVIDER')}")
        report(nets > 0 and resistors == nets, f"{path.name}: {nets} nets, {resistors} with resistance")
    if len(digests) > 1:
        report(len(set(digests.values())) == 1, f"{args.design}: the corners' SPEF files are one extraction")


# SDC

def check_sdc(args):
    path = readable(args.file)
    text = path.read_text()
    lines = [line for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]
    commands = {}
    for line in lines:
        word = line.split()[0]
        commands[word] = commands.get(word, 0) + 1
    # Names in braces are literal and may hold $ (synthesis names).
    outside = [line for line in lines
               if re.search(r"\bsource\b|\bread_\w+|\$|\[file\b|::env|\.(?:tcl|sdc|lib|gz|lef)\b", re.sub(r"\{[^{}]*\}", "", line))
               or re.search(r"(?:^|[\s{\"])/[A-Za-z]", line)]
    report(not outside, f"{path.name}: sources and names no file" + (f" ({outside[0][:80]})" if outside else ""))
    for item in args.clock:
        name, period = item.split("=")
        found = [line for line in lines if line.startswith("create_clock") and re.search(rf"-name {re.escape(name)}\b", line)]
        periods = [float(match) for line in found for match in re.findall(r"-period ([\d.]+)", line)]
        report(periods == [float(period)], f"{path.name}: clock {name} period {periods[0] if periods else '?'} (expected {period})")
    for item in args.case:
        port, value = item.split("=")
        found = [line for line in lines if line.startswith("set_case_analysis") and port in line]
        report(len(found) == 1 and found[0].split()[1] == value, f"{path.name}: {found[0] if found else f'no case analysis on {port}'}")
    for command in ["set_clock_uncertainty", "set_timing_derate", "set_propagated_clock", "set_input_delay",
                    "set_output_delay", "set_load", "set_driving_cell"] + (args.exceptions or []):
        report(commands.get(command, 0) > 0, f"{path.name}: {commands.get(command, 0)} {command}")
    references = len(re.findall(r"-reference_pin", text))
    print(f"check: {path.name}: {references} delays with a reference pin")
    if args.written_log and args.read_log:
        written = slacks(Path(args.written_log))
        read = slacks(Path(args.read_log))
        common = sorted(set(written) & set(read))
        report(bool(common), f"{path.name}: slack read back at {', '.join(' '.join(key) for key in common) or 'no corner'}")
        for key in common:
            report(abs(written[key] - read[key]) <= 0.01,
                   f"{path.name}: worst {key[1]} slack at {key[0]} {read[key]:.2f} read back, {written[key]:.2f} as written")


def slacks(path):
    if not path.is_file():
        return {}
    return {(corner, side): float(value)
            for corner, side, value in re.findall(r"^handoff: slack (\S+) (max|min) (\S+)$", path.read_text(), re.M)}


def main():
    parser = argparse.ArgumentParser()
    kinds = parser.add_subparsers(dest="kind", required=True)
    gds = kinds.add_parser("gds")
    gds.add_argument("file")
    gds.add_argument("--design", required=True)
    gds.add_argument("--child", action="append")
    gds.add_argument("--same-as")
    lef = kinds.add_parser("lef")
    lef.add_argument("file")
    lef.add_argument("--design", required=True)
    lef.add_argument("--supply", action="append", default=[])
    lib = kinds.add_parser("lib")
    lib.add_argument("file")
    lib.add_argument("--design", required=True)
    lib.add_argument("--corner", required=True)
    lib.add_argument("--clock", default="clk")
    lib.add_argument("--show", action="append")
    corners = kinds.add_parser("corners")
    corners.add_argument("files", nargs=3)
    corners.add_argument("--design", required=True)
    corners.add_argument("--clock", default="clk")
    corners.add_argument("--show", action="append")
    verilog = kinds.add_parser("verilog")
    verilog.add_argument("logic")
    verilog.add_argument("physical")
    verilog.add_argument("--design", required=True)
    verilog.add_argument("--physical-cells", default=r"(FILLER|DECAP|TAPCELL)")
    verilog.add_argument("--expect", action="append", default=["FILLER", "DECAP", "TAPCELL"])
    verilog.add_argument("--macro", action="append")
    spef = kinds.add_parser("spef")
    spef.add_argument("files", nargs="+")
    spef.add_argument("--design", required=True)
    sdc = kinds.add_parser("sdc")
    sdc.add_argument("file")
    sdc.add_argument("--clock", action="append", default=[])
    sdc.add_argument("--case", action="append", default=[])
    sdc.add_argument("--exceptions", action="append")
    sdc.add_argument("--written-log")
    sdc.add_argument("--read-log")
    args = parser.parse_args()
    globals()[f"check_{args.kind}"](args)
    return finish()


if __name__ == "__main__":
    sys.exit(main())
