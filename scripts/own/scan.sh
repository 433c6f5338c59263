#!/usr/bin/env bash
# Scan shift simulation
set -u -o pipefail

say() { echo "own-scan: $*"; }
die() { echo "own-scan: FAIL $*"; exit 1; }

DPD_ROOT=$(cd "$(dirname "$0")/../.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT=$FLOW_HOME/platforms/asap7
NLDM=$KIT/lib/NLDM
TIMEOUT=${OWN_TIMEOUT:-3000}

level=${1:-}
case $level in
  tile) [ $# -eq 3 ] || die "usage: scan.sh tile TILE_DB OUT_DIR"; tile_input=$2; out=$3 ;;
  top) [ $# -eq 4 ] || die "usage: scan.sh top TOP_DB TILE_DB OUT_DIR"; top_input=$2; tile_input=$3; out=$4 ;;
  *) die "first argument must be tile or top" ;;
esac
mkdir -p "$out" || die "cannot make $out"
out=$(cd "$out" && pwd)

# Write a netlist from a database, or take a netlist as it is. Physical-only
# cells are dropped because they have no Liberty function.
netlist() {
  local input=$1 name=$2
  [ -f "$input" ] || die "missing $input"
  case $input in
    *.odb)
      say "writing $name.v from $input"
      cat > "$out/$name.tcl" <<EOF
read_db $input
write_verilog $out/${name}_raw.v
EOF
      timeout "$TIMEOUT" openroad -no_init -no_splash -threads 4 -exit "$out/$name.tcl" \
        > "$out/$name.log" 2>&1 || die "openroad could not write $name.v (see $out/$name.log)"
      ;;
    *.v) cp "$input" "$out/${name}_raw.v" ;;
    *) die "$input is neither a database nor a netlist" ;;
  esac
  grep -v -E '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* ' "$out/${name}_raw.v" > "$out/$name.v"
}

netlist "$tile_input" tile
netlists=("$out/tile.v")
flops=$(grep -c -E '^\s*SDFH' "$out/tile.v")
chains=8
bench=own_scan_tile_tb
models=()
if [ "$level" = top ]; then
  netlist "$top_input" top
  netlists+=("$out/top.v")
  grep -q -E '^\s*dpd_tile\s' "$out/top.v" || die "top netlist has no dpd_tile instance"
  copies=$(grep -c -E '^\s*dpd_tile\s' "$out/top.v")
  flops=$((copies * flops + $(grep -c -E '^\s*SDFH' "$out/top.v")))
  chains=10
  bench=own_scan_top_tb
  models=("$DPD_ROOT/rtl/models/fakeram7_64x256.sv" "$KIT/verilog/fakeram_256x64.v")
  say "$copies tile copies in the top"
fi
[ "$flops" -gt 0 ] || die "no scan flops in the netlist"
cycles=$((2 * (flops + chains - 1) / chains + 128))
say "$flops scan flops, $chains chains, $cycles shift cycles"

# Model every cell the netlists use from its Liberty function
cat "${netlists[@]}" | grep -o -E '^\s*[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL)\s' | tr -d ' \t' | sort -u > "$out/cells.txt"
python3 "$DPD_ROOT/scripts/own/liberty_cells.py" --out "$out/cells.v" --cells "$out/cells.txt" \
  "$NLDM"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_2*.lib.gz \
  "$NLDM"/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_TT_nldm_220123.lib | tail -1 || die "no cell models"

# Build and run
say "verilator build of $bench"
rm -rf "$out/obj"
timeout "$TIMEOUT" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --threads 1 -j 4 --top-module "$bench" -Mdir "$out/obj" -o sim \
  "$out/cells.v" "${models[@]}" "${netlists[@]}" \
  "$DPD_ROOT/tests/own/own_scan_chain.sv" "$DPD_ROOT/tests/own/$bench.sv" \
  > "$out/build.log" 2>&1 || die "verilator build failed (see $out/build.log)"

say "shifting"
timeout "$TIMEOUT" "$out/obj/sim" +cycles=$cycles +flops=$flops > "$out/sim.log" 2>&1
status=$?
grep "^scan:" "$out/sim.log" | sed 's/^scan: /own-scan: /'
[ $status -eq 124 ] && die "simulation timed out after $TIMEOUT s"
[ $status -eq 0 ] || die "simulation exited with $status (see $out/sim.log)"
found=$(grep -c -E '^scan: chain [0-9]+ ' "$out/sim.log")
[ "$found" -eq "$chains" ] || die "$found of $chains chains reported"
grep -q '^scan: PASS$' "$out/sim.log" || die "$level scan chains"
say "passed"
