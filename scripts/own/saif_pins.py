#!/usr/bin/env python3
"""Move a netlist simulation's net activity onto the cells' pins.

Verilator's SAIF of the gate-level bench lists the nets of each module
instance, while sta reads activity for pins only: a SAIF net entry counts
when it names a port of its instance, so only the ports of the top and the
tiles were annotated (2,758 pins of 1.33 million). This script writes a SAIF
in which every cell instance of the top and of each tile holds its pins,
each with the durations of the net on it. The cells' inner signals are not
traced, so this is the whole of their activity.

    saif_pins.py IN.saif OUT.saif SCOPE TOP.v TOP_MODULE TILE.v TILE_MODULE

SCOPE is the path of the top instance in the SAIF (own_power_tb/bench/dut).
Every line of the SAIF must parse, and every pin of every cell is counted:
the script prints the share of pins that found a net entry.
"""

import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
NET_LINE = re.compile(r"^\s*\((\S+)\s+((?:\((?:T0|T1|TZ|TX|TB|TC|IG) \d+\)\s*)+)\)\s*$")


def fail(message):
    print(f"saif_pins: FAIL {message}")
    sys.exit(1)


def plain_net(name):
    """A netlist net name as the SAIF lists it, unescaped."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("/", "_")
    return name


def sta_instance(name):
    """A netlist instance name as sta holds it, written for the SAIF."""
    if name.startswith("\\"):
        name = name[1:].strip().replace("/", "_")
        return name.replace("[", "\\[").replace("]", "\\]")
    return name.strip()


def read_modules(path):
    """{module: [(instance, cell type, [(pin, net)])]} of a netlist."""
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        # skip the port list and declarations; instances start with a type
        cells = []
        for statement in STATEMENT.finditer(body):
            kind, instance, connections = statement.groups()
            if kind in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                continue
            pins = [(pin, net) for pin, net in CONNECTION.findall(connections) if net]
            cells.append((sta_instance(instance), kind, [(pin, plain_net(net)) for pin, net in pins]))
        modules[name] = cells
    return modules


def read_saif(path):
    """Header lines, and {instance path: {net: durations}}."""
    header, nets, stack, depth = [], {}, [], 0
    for number, line in enumerate(open(path), 1):
        stripped = line.strip()
        if not stack and not stripped.startswith("(INSTANCE"):
            if stripped.startswith(")") and depth == 1:
                depth = 0
                continue
            header.append(line)
            depth += line.count("(") - line.count(")")
            continue
        if stripped.startswith("(INSTANCE"):
            parts = stripped.split()
            if len(parts) != 2:
                fail(f"{path} line {number}: cannot read '{stripped}'")
            stack.append((parts[1].replace("\\", ""), depth))
            depth += 1
            nets.setdefault("/".join(name for name, _ in stack), {})
        elif stripped in ("(NET", "(PORT"):
            depth += 1
        elif stripped == ")":
            depth -= 1
            while stack and depth <= stack[-1][1]:
                stack.pop()
        elif stripped == "":
            continue
        else:
            match = NET_LINE.match(line)
            if not match or not stack:
                fail(f"{path} line {number}: cannot read '{stripped[:80]}'")
            name = re.sub(r"\\(.)", r"\1", match.group(1)).replace("/", "_")
            nets["/".join(name for name, _ in stack)][name] = match.group(2).strip()
    if stack or depth != 0:
        fail(f"{path}: the brackets do not close")
    return header, nets


def main():
    if len(sys.argv) != 8:
        fail("usage: saif_pins.py IN.saif OUT.saif SCOPE TOP.v TOP_MODULE TILE.v TILE_MODULE")
    saif_in, saif_out, scope, top_path, top_module, tile_path, tile_module = sys.argv[1:]
    header, nets = read_saif(saif_in)
    modules = read_modules(top_path)
    modules.update(read_modules(tile_path))
    for module in (top_module, tile_module):
        if not modules.get(module):
            fail(f"no cells of module {module} in the netlists")
    if scope not in nets:
        fail(f"no instance {scope} in {saif_in}")

    counts = {"pins": 0, "annotated": 0}
    out = open(saif_out, "w")
    out.write("".join(header))

    def write_instance(path, module, indent):
        own = nets.get(path)
        if own is None:
            fail(f"no instance {path} in {saif_in}")
        pad = " " * indent
        out.write(f"{pad}(INSTANCE {path.rsplit('/', 1)[-1]}\n{pad} (NET\n")
        for name, durations in own.items():
            escaped = name.replace("[", "\\[").replace("]", "\\]")
            out.write(f"{pad}  ({escaped} {durations})\n")
        out.write(f"{pad} )\n")
        for instance, kind, pins in modules[module]:
            if kind in modules:
                write_instance(f"{path}/{instance}", kind, indent + 1)
                continue
            lines = []
            for pin, net in pins:
                counts["pins"] += 1
                if net in own:
                    counts["annotated"] += 1
                    lines.append(f"{pad}   ({pin} {own[net]})\n")
            if lines:
                out.write(f"{pad} (INSTANCE {instance}\n{pad}  (NET\n{''.join(lines)}{pad}  )\n{pad} )\n")
        out.write(f"{pad})\n")

    parents = scope.split("/")
    for index, name in enumerate(parents[:-1]):
        out.write(" " * index + f"(INSTANCE {name}\n")
    write_instance(scope, top_module, len(parents) - 1)
    for index in reversed(range(len(parents) - 1)):
        out.write(" " * index + ")\n")
    out.write(")\n")
    out.close()
    share = 100.0 * counts["annotated"] / max(counts["pins"], 1)
    print(f"saif_pins: {counts['annotated']} of {counts['pins']} cell pins take their net's activity ({share:.1f}%)")


if __name__ == "__main__":
    main()
