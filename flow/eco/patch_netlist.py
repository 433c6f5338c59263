# Patch applied to the old netlist

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cone_diff import Library, Netlist, default_liberty, is_constant  # noqa: E402


def fail(message):
    sys.exit(f"patch_netlist: FAIL {message}")


def say(message):
    print(f"patch_netlist: {message}", flush=True)


def verilog_name(bit, netlist):
    """A net bit as the writer must spell it."""
    if is_constant(bit):
        return bit
    match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
    if match and match.group(1) in netlist.buses:
        return f"{verilog_identifier(match.group(1))}[{match.group(2)}]"
    return verilog_identifier(bit)


def verilog_identifier(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def write_verilog(netlist, path, extra_nets, assigns):
    lines = [f"module {netlist.module}({', '.join(netlist.port_order)});"]
    declared = set()
    for name in netlist.port_order:
        width = ""
        if name in netlist.buses:
            width = "[{}:{}] ".format(*netlist.buses[name])
        lines.append(f"  {netlist.ports[name]} {width}{verilog_identifier(name)};")
        declared.add(name)
    for name, (msb, lsb) in sorted(netlist.buses.items()):
        if name not in declared:
            lines.append(f"  wire [{msb}:{lsb}] {verilog_identifier(name)};")
    for name in sorted(netlist.scalars | set(extra_nets)):
        if name not in declared:
            lines.append(f"  wire {verilog_identifier(name)};")
    for left, right in assigns:
        lines.append(f"  assign {verilog_name(left, netlist)} = {verilog_name(right, netlist)};")
    for name, cell in netlist.cells.items():
        connections = []
        for pin, bits in cell["pins"].items():
            if not bits:
                connections.append(f".{pin}()")
            elif len(bits) == 1:
                connections.append(f".{pin}({verilog_name(bits[0], netlist)})")
            else:
                connections.append(f".{pin}({{ {', '.join(verilog_name(bit, netlist) for bit in bits)} }})")
        lines.append(f"  {cell['master']} {verilog_identifier(name)} ({', '.join(connections)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def clock_net(netlist, clock):
    """A new flop's clock in the old netlist: a port or a clock gate's output."""
    if clock["kind"] == "port":
        return clock["key"]
    if clock["kind"] == "flop" and clock["key"] in netlist.cells:
        return netlist.pin_bit(clock["key"], clock["pin"], None)
    fail(f"clock {clock} is not in the old netlist")


def main():
    parser = argparse.ArgumentParser(description="Apply a cone_diff patch to the old netlist.")
    parser.add_argument("patch")
    parser.add_argument("--out", required=True)
    parser.add_argument("--stub", required=True)
    parser.add_argument("--old", help="old netlist (default: the one the patch names)")
    args = parser.parse_args()

    with open(args.patch) as handle:
        patch = json.load(handle)
    standard, macros = default_liberty(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    library = Library()
    for path in standard:
        library.read_liberty(path, macro=False)
    for path in macros:
        library.read_liberty(path, macro=True)
    library.read_stub(args.stub)
    netlist = Netlist(args.old or patch["old"], library)
    cells = netlist.cells
    say(f"read {netlist.path}: {len(cells)} cells")
    if netlist.assigns:
        fail("the old netlist has assignments, which this writer does not keep")

    # new flop outputs and copied gate outputs
    mapped = dict(patch["nets"])
    new_flops = {flop["name"]: flop for flop in patch["new_flops"]}
    new_by_key = {flop["key"]: flop for flop in patch["new_flops"]}

    # map every leaf net to the old netlist
    for bit, leaf in patch["leaves"].items():
        if leaf["kind"] == "flop":
            if leaf["key"] in new_by_key:
                mapped[bit] = patch["nets"][new_by_key[leaf["key"]]["pins"][leaf["pin"]]]
                continue
            if leaf.get("old_name") not in cells:
                fail(f"leaf flop {leaf['key']} is not in the old netlist")
            mapped[bit] = netlist.pin_bit(leaf["old_name"], leaf["pin"], None)
        elif leaf["kind"] == "macro":
            match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", leaf["pin"])
            index = int(match.group(2)) if match.group(2) is not None else None
            if leaf["key"] not in cells:
                fail(f"leaf macro {leaf['key']} is not in the old netlist")
            mapped[bit] = netlist.pin_bit(leaf["key"], match.group(1), index)
        elif leaf["kind"] == "port":
            if netlist.drivers.get(leaf["key"], (None,))[0] != "port":
                fail(f"leaf {leaf['key']} is not an input port of the old netlist")
            mapped[bit] = leaf["key"]
        elif leaf["kind"] == "constant":
            mapped[bit] = leaf["key"]
        if mapped[bit] is None:
            fail(f"leaf {bit} maps to no net")
    say(f"{len(patch['leaves'])} leaves mapped")

    def net_of(bit):
        if is_constant(bit):
            return bit
        if bit not in mapped:
            fail(f"net {bit} of the new netlist is neither a leaf nor a copy")
        return mapped[bit]

    # remove flops, rename to the new netlist's names
    for flop in patch["removed_flops"]:
        if flop["name"] not in cells:
            fail(f"removed flop {flop['name']} is not in the old netlist")
        del cells[flop["name"]]
    for flop in patch["renamed_flops"]:
        cells[flop["new_name"]] = cells.pop(flop["old_name"])
    say(f"{len(patch['removed_flops'])} flops removed, {len(patch['renamed_flops'])} renamed")

    # add the copies and the new flops
    for gate in patch["gates"]:
        pins = {pin: [net_of(bit)] for pin, bit in gate["inputs"].items()}
        pins.update({pin: [net_of(bit)] for pin, bit in gate["outputs"].items()})
        cells[gate["eco_name"]] = {"master": gate["master"], "pins": pins, "line": 0}
    for flop in patch["new_flops"]:
        cells[flop["name"]] = {"master": flop["master"], "pins": {"QN": [net_of(flop["pins"]["QN"])]}, "line": 0}
    say(f"{len(patch['gates'])} gates and {len(patch['new_flops'])} flops added")

    # Move every changed endpoint to its new driver. An output port's net is
    # renamed first, so that the old driver's other loads keep the old value.
    assigns = []
    extra_nets = set(patch["nets"].values())
    for endpoint in patch["changed_endpoints"]:
        if endpoint["kind"] == "flop" and endpoint["pin"] == "CLK":
            source = clock_net(netlist, new_by_key[endpoint["key"]]["clock"])
        else:
            source = net_of(endpoint["net"])
        if endpoint["kind"] == "flop":
            name = endpoint["new_name"] if endpoint["new_name"] in cells else endpoint.get("old_name")
            if name not in cells:
                fail(f"endpoint flop {endpoint['key']} is not in the patched netlist")
            cells[name]["pins"][endpoint["pin"]] = [source]
        elif endpoint["kind"] == "macro":
            match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", endpoint["pin"])
            cell = cells[endpoint["key"]]
            bits = cell["pins"][match.group(1)]
            position = 0 if match.group(2) is None else len(bits) - 1 - int(match.group(2))
            bits[position] = source
        else:
            port = endpoint["key"]
            renamed = "burst_was_" + re.sub(r"[^A-Za-z0-9]+", "_", port).strip("_")
            for cell in cells.values():
                for pin, bits in cell["pins"].items():
                    cell["pins"][pin] = [renamed if bit == port else bit for bit in bits]
            extra_nets.add(renamed)
            assigns.append((port, source))
    say(f"{len(patch['changed_endpoints'])} endpoints moved to their new drivers")

    # sweep gates that drive nothing, until none is left
    kinds = {}
    for name, cell in cells.items():
        kinds[name] = library.kind(cell["master"])
    swept = 0
    while True:
        read = {bit for _, right in assigns for bit in [right]}
        for name, cell in cells.items():
            for pin, bits in cell["pins"].items():
                if library.direction(cell["master"], pin) == "input":
                    read.update(bits)
        for port in netlist.port_order:
            if netlist.ports[port] == "output":
                read.update(netlist.port_bits(port))
        dead = [name for name, cell in cells.items() if kinds.get(name) == "combinational"
                and not any(bit in read for pin, bits in cell["pins"].items()
                            if library.direction(cell["master"], pin) == "output" for bit in bits)]
        if not dead:
            break
        for name in dead:
            del cells[name]
        swept += len(dead)
    say(f"{swept} dead gates swept")

    write_verilog(netlist, args.out, extra_nets, assigns)
    say(f"wrote {args.out}: {len(cells)} cells")


if __name__ == "__main__":
    main()
