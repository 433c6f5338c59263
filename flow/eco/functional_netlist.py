# Functional view of a layout netlist

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cone_diff import Library, Netlist, default_liberty  # noqa: E402
from patch_netlist import write_verilog  # noqa: E402

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    sys.exit(f"functional_netlist: FAIL {message}")


def say(message):
    print(f"functional_netlist: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Turn a layout netlist into the functional netlist of synthesis.")
    parser.add_argument("netlist", help="netlist written from the database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--stub", required=True)
    parser.add_argument("--patch", help="patch whose renamed flops take their new names")
    parser.add_argument("--constant-port", action="append", default=[], metavar="PORT=VALUE",
                        help="output port that synthesis ties, such as a stitched scan_out")
    args = parser.parse_args()

    standard, macros = default_liberty(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    library = Library()
    for path in standard:
        library.read_liberty(path, macro=False)
    for path in macros:
        library.read_liberty(path, macro=True)
    library.read_stub(args.stub)

    # Physical cells have no Liberty: drop them before the netlist is read.
    with open(args.netlist) as handle:
        text = handle.read()
    text, dropped = re.subn(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+[^;]*;\s*$", "", text, flags=re.M)
    lean = args.out + ".physical_removed.v"
    with open(lean, "w") as handle:
        handle.write(text)
    say(f"{dropped} physical cells dropped")
    netlist = Netlist(lean, library)
    os.remove(lean)
    cells = netlist.cells

    # scan flops back to plain flops, scan pins dropped
    swapped = 0
    for name, cell in cells.items():
        if re.match(r"SDFHx\d_ASAP7_75t_(L|R|SL)$", cell["master"]):
            cell["master"] = "DFFHQNx1_ASAP7_75t_L"
            cell["pins"] = {pin: bits for pin, bits in cell["pins"].items() if pin in ("D", "CLK", "QN")}
            swapped += 1
        elif PHYSICAL.match(cell["master"]):
            fail(f"{name} ({cell['master']}) left in the netlist")
    say(f"{swapped} scan flops turned into plain flops")

    # renamed flops
    if args.patch:
        with open(args.patch) as handle:
            patch = json.load(handle)
        for flop in patch["renamed_flops"]:
            if flop["old_name"] not in cells:
                fail(f"flop {flop['old_name']} is not in {args.netlist}")
            cells[flop["new_name"]] = cells.pop(flop["old_name"])
        say(f"{len(patch['renamed_flops'])} flops renamed as in the new netlist")

    # tied outputs
    assigns = list(netlist.assigns)
    extra = set()
    for item in args.constant_port:
        port, _, value = item.partition("=")
        if value not in ("0", "1") or netlist.ports.get(re.sub(r"\[\d+\]$", "", port)) != "output":
            fail(f"cannot tie '{item}'")
        renamed = "functional_was_" + re.sub(r"[^A-Za-z0-9]+", "_", port).strip("_")
        for cell in cells.values():
            for pin, bits in cell["pins"].items():
                cell["pins"][pin] = [renamed if bit == port else bit for bit in bits]
        assigns = [(renamed if left == port else left, right) for left, right in assigns]
        assigns.append((port, f"1'b{value}"))
        extra.add(renamed)
    write_verilog(netlist, args.out, extra, assigns)
    say(f"wrote {args.out}: {len(cells)} cells")


if __name__ == "__main__":
    main()
