#!/usr/bin/env bash
# Patch proof on a netlist pair, and on a broken patch
set -u -o pipefail

say() { echo "check_logic: $*"; }
die() { echo "check_logic: FAIL $*"; exit 1; }

[ $# -eq 4 ] || die "usage: check_logic.sh OLD_NETLIST NEW_NETLIST STUB OUT_DIR"
old=$1
new=$2
stub=$3
out=$4
ECO_HOME=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out" || die "cannot make $out"

# patch, patched netlist, proof
say "patch from $old to $new"
python3 "$ECO_HOME/cone_diff.py" "$old" "$new" --stub "$stub" --out "$out/patch.json" --tcl "$out/patch.tcl" \
  || die "cone_diff"
python3 "$ECO_HOME/patch_netlist.py" "$out/patch.json" --stub "$stub" --out "$out/patched.v" || die "patch_netlist"
"$ECO_HOME/equiv.sh" "$new" "$out/patched.v" "$stub" "$out/equiv" || die "the patched netlist is not the new one"

# Swap the function of one copied gate (AND for OR and so on); the proof
# must then fail on an unproven point, not on a tool error.
python3 - "$out/patch.json" "$out/broken.json" <<'EOF' || die "cannot break the patch"
import json
import sys

swaps = {"AND2x2": "OR2x2", "OR2x2": "AND2x2", "NAND2x1": "NOR2x1", "NOR2x1": "NAND2x1",
         "AND3x1": "OR3x1", "OR3x1": "AND3x1", "XNOR2x2": "XOR2x2", "XOR2x2": "XNOR2x2"}
with open(sys.argv[1]) as handle:
    patch = json.load(handle)
for gate in patch["gates"]:
    family, _, corner = gate["master"].partition("_")
    if family in swaps:
        gate["master"] = f"{swaps[family]}_{corner}"
        print(f"check_logic: {gate['eco_name']} ({gate['name']}) made a {gate['master']}")
        break
else:
    sys.exit("check_logic: no gate to break")
with open(sys.argv[2], "w") as handle:
    json.dump(patch, handle, indent=1)
EOF
python3 "$ECO_HOME/patch_netlist.py" "$out/broken.json" --stub "$stub" --out "$out/broken.v" || die "patch_netlist"
if "$ECO_HOME/equiv.sh" "$new" "$out/broken.v" "$stub" "$out/equiv_broken"; then
  die "the proof passed a broken patch"
fi
grep -qE "Of those cells [0-9]+ are proven and [1-9][0-9]* are unproven" "$out/equiv_broken/status.txt" \
  || die "the broken patch failed without an unproven point"
say "the broken patch fails the proof, as it must"
say "passed"
