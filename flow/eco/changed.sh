#!/usr/bin/env bash
# Endpoints whose function changed
set -u -o pipefail

say() { echo "changed: $*"; }
die() { echo "changed: FAIL $*"; exit 1; }

[ $# -eq 4 ] || die "usage: changed.sh OLD_NETLIST NEW_NETLIST STUB OUT_DIR"
export CHANGED_OLD=$(realpath "$1") CHANGED_NEW=$(realpath "$2") CHANGED_STUB=$(realpath "$3")
out=$4
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
for file in "$CHANGED_OLD" "$CHANGED_NEW" "$CHANGED_STUB"; do
  [ -f "$file" ] || die "missing $file"
done
mkdir -p "$out" || die "cannot make $out"
export CHANGED_OUT=$(realpath "$out")
rm -f "$CHANGED_OUT/status.txt" "$CHANGED_OUT/changed.txt"

# Compare every endpoint of the two netlists
say "yosys on $(basename "$CHANGED_OLD") and $(basename "$CHANGED_NEW")"
TMPDIR=/tmp timeout 3600 yosys -q -l "$CHANGED_OUT/changed.log" -c "$(dirname "$0")/changed.tcl" > /dev/null 2>&1
status=$?
[ $status -eq 124 ] && die "yosys timed out"
[ $status -eq 0 ] || die "yosys exited with $status (see $CHANGED_OUT/changed.log)"
grep "^changed:" "$CHANGED_OUT/changed.log" | sed 's/^changed: /changed: /'
summary=$(grep -E "Of those cells [0-9]+ are proven and [0-9]+ are unproven" "$CHANGED_OUT/status.txt") \
  || die "no summary in $CHANGED_OUT/status.txt"
say "$(echo $summary)"

# Name each unproven endpoint as the cone comparison does: a flop by its
# instance without the cell suffix and its pin, a macro by instance and pin,
# a port by its bit.
grep -E '^ +Unproven \$equiv' "$CHANGED_OUT/status.txt" | sed 's/.*find_same_wires[^:]*: //' | awk '{print $1, $2}' \
  | python3 -c '
import re, sys
for line in sys.stdin:
    name, bit = line.split()[0], line.split()[1] if len(line.split()) > 1 else ""
    name = name.lstrip("\\")
    if not bit.startswith("["):
        bit = ""
    flop = re.match(r"^(.*)\$_[A-Z0-9_]+_\.([A-Z]+)_gold$", name)
    if flop:
        print("flop", flop.group(1), flop.group(2))
        continue
    macro = re.match(r"^(.*)\.([A-Za-z_0-9]+)_gold$", name)
    if macro:
        print("macro", macro.group(1), macro.group(2) + bit)
        continue
    port = re.match(r"^([A-Za-z_0-9]+)_gold$", name)
    if port:
        print("port", port.group(1) + bit)
        continue
    sys.exit("changed: FAIL cannot read endpoint " + line.strip())
' | sort -u > "$CHANGED_OUT/changed.txt" || die "unreadable endpoint in $CHANGED_OUT/status.txt"
unproven=$(echo "$summary" | sed -E 's/.* and ([0-9]+) are unproven.*/\1/')
listed=$(wc -l < "$CHANGED_OUT/changed.txt")
[ "$listed" -gt 0 ] || [ "$unproven" -eq 0 ] || die "$unproven unproven, none read"
say "$listed changed endpoints in $CHANGED_OUT/changed.txt"
awk '{print $1}' "$CHANGED_OUT/changed.txt" | sort | uniq -c | sed 's/^ */changed:   /'
