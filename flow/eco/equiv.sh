#!/usr/bin/env bash
# Patched netlist against the new one
set -u -o pipefail

say() { echo "equiv: $*"; }
die() { echo "equiv: FAIL $*"; exit 1; }

[ $# -eq 4 ] || die "usage: equiv.sh NEW_NETLIST PATCHED_NETLIST STUB OUT_DIR"
gold=$1
gate=$2
stub=$3
out=$4
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
NLDM=$FLOW_HOME/platforms/asap7/lib/NLDM
for file in "$gold" "$gate" "$stub"; do
  [ -f "$file" ] || die "missing $file"
done
mkdir -p "$out" || die "cannot make $out"
gold=$(realpath "$gold")
gate=$(realpath "$gate")
stub=$(realpath "$stub")
out=$(realpath "$out")

# Flops, clock gates and macros stay black boxes, and expose turns each
# instance into ports named by the instance, so the proof is combinational
# between matched flops. Internal wires lose their names, since the two
# netlists number them apart.
combinational=$(ls "$NLDM"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_LVT_SS_nldm_2*.lib.gz) || die "no combinational Liberty"
cat > "$out/equiv.ys" <<EOF
read_liberty -lib $NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty -lib $NLDM/fakeram_256x64.lib $NLDM/fakeram7_64x256.lib
read_verilog -lib $stub
$(for lib in $combinational; do echo "read_liberty $lib"; done)
read_verilog $gold
rename dpd_top gold
read_verilog $gate
rename dpd_top gate
flatten gold gate
expose -evert gold/c:* gate/c:*
opt_clean
rename -hide gold/w:* gate/w:*
tee -q -o $out/gold_ports.txt select -list gold/x:*
tee -q -o $out/gate_ports.txt select -list gate/x:*
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
tee -o $out/status.txt equiv_status
equiv_status -assert
EOF

say "yosys on $(basename "$gold") and $(basename "$gate")"
TMPDIR=/tmp timeout 3600 yosys -q -l "$out/equiv.log" -s "$out/equiv.ys" > /dev/null 2>&1
status=$?

# same cut points on both sides
[ -s "$out/gold_ports.txt" ] && [ -s "$out/gate_ports.txt" ] || die "no port lists (see $out/equiv.log)"
sed 's|^gold/||' "$out/gold_ports.txt" | sort > "$out/gold_ports.sorted"
sed 's|^gate/||' "$out/gate_ports.txt" | sort > "$out/gate_ports.sorted"
points=$(wc -l < "$out/gold_ports.sorted")
if ! diff -q "$out/gold_ports.sorted" "$out/gate_ports.sorted" > /dev/null; then
  diff "$out/gold_ports.sorted" "$out/gate_ports.sorted" | head -10 | sed 's/^/equiv:   /'
  die "the two netlists have different cut points"
fi
say "$points ports and cut points on each side"

grep -E "Found [0-9]+ \\\$equiv cells|Of those cells [0-9]+ are proven and [0-9]+ are unproven" "$out/status.txt" \
  | sed 's/^ */equiv: /'
[ $status -eq 124 ] && die "yosys timed out"
if [ $status -ne 0 ]; then
  grep -E "^ +Unproven \\\$equiv|ERROR" "$out/equiv.log" | awk '!seen[$0]++' | head -10 | sed 's/^ */equiv:   /'
  die "yosys exited with $status (see $out/equiv.log)"
fi
grep -q "Equivalence successfully proven" "$out/status.txt" || die "no proof in $out/status.txt"
say "passed"
