# Two-state cell models from Liberty

import argparse
import gzip
import re
import sys


def fail(message):
    sys.exit(f"liberty_cells: FAIL {message}")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def groups(text, kind):
    """Name and body of each top-level group of one kind, by brace matching."""
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        found.append((match.group(1).strip(), text[match.end():position - 1]))
    return found


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^;\"]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def expression(function, cell):
    """A Liberty function as a Verilog expression."""
    if not re.fullmatch(r"[A-Za-z0-9_ ()!*+^&|']+", function):
        fail(f"cannot parse function '{function}' of {cell}")
    verilog = function.replace("*", "&").replace("+", "|").replace("!", "~")
    return re.sub(r"\b([01])\b", r"1'b\1", verilog)


def cell_model(name, body):
    pins = []
    for pin, pin_body in groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction in ("input", "output"):
            pins.append((pin, direction, attribute(pin_body, "function"), attribute(pin_body, "state_function")))
    ports = ", ".join(pin for pin, _, _, _ in pins)
    lines = [f"module {name} ({ports});"]
    for pin, direction, _, _ in pins:
        lines.append(f"  {direction} {pin};")

    # integrated clock gate, latch open while the clock is low
    if attribute(body, "clock_gating_integrated_cell") == "latch_posedge_precontrol":
        lines.append("  reg IQ;")
        lines.append("  always @(CLK or ENA or SE)")
        lines.append("    if (!CLK)")
        lines.append("      IQ = ENA | SE;")
        lines.append("  assign GCLK = CLK & IQ;")
        lines.append("endmodule")
        return lines

    # rising-edge flop
    flops = groups(body, "ff")
    if flops:
        states = [word.strip() for word in flops[0][0].split(",")]
        clocked_on = attribute(flops[0][1], "clocked_on")
        next_state = attribute(flops[0][1], "next_state")
        if len(flops) > 1 or clocked_on is None or next_state is None or "clear" in flops[0][1] or "preset" in flops[0][1]:
            fail(f"{name} is not a plain rising-edge flop")
        if not re.fullmatch(r"[A-Za-z0-9_]+", clocked_on):
            fail(f"{name} is clocked on '{clocked_on}'")
        lines.append(f"  reg {states[0]};")
        lines.append(f"  wire {states[1]} = ~{states[0]};")
        lines.append(f"  always @(posedge {clocked_on})")
        lines.append(f"    {states[0]} <= {expression(next_state, name)};")
    elif groups(body, "latch") or groups(body, "statetable"):
        fail(f"{name} holds a latch, which has no model here")

    for pin, direction, function, state_function in pins:
        if direction != "output":
            continue
        function = function or state_function
        if function is None:
            fail(f"output {pin} of {name} has no function")
        lines.append(f"  assign {pin} = {expression(function, name)};")
    lines.append("endmodule")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write two-state Verilog models of Liberty cells.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", help="file of the cell names to write, one a line (default: all)")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    wanted = None
    if args.cells:
        with open(args.cells) as handle:
            wanted = {line.strip() for line in handle if line.strip()}

    # collect the cells, matching braces only inside the wanted ones
    models = {}
    for path in args.liberty:
        print(f"liberty_cells: reading {path}", flush=True)
        text = read_text(path)
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            name = match.group(1).strip()
            if (wanted is not None and name not in wanted) or name in models:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            for _, body in groups(text[match.start():end], "cell"):
                models[name] = cell_model(name, body)

    if wanted is not None:
        missing = sorted(wanted - set(models))
        if missing:
            fail(f"no Liberty cell for {', '.join(missing[:8])}")

    # write them
    with open(args.out, "w") as handle:
        handle.write("// Generated by scripts/own/liberty_cells.py from the kit's Liberty, do not edit\n")
        for name in sorted(models):
            handle.write("\n".join(models[name]) + "\n\n")
    print(f"liberty_cells: {len(models)} cells to {args.out}", flush=True)


main()
