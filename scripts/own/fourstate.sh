#!/usr/bin/env bash
# Four-state reset simulation of dpd_top
set -u -o pipefail

say() { echo "own-fourstate: $*"; }
die() { echo "own-fourstate: FAIL $*"; exit 1; }

DPD_ROOT=$(cd "$(dirname "$0")/../.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT_VERILOG=$FLOW_HOME/platforms/asap7/verilog
TIMEOUT=${OWN_TIMEOUT:-1800}

[ $# -ge 2 ] || die "usage: fourstate.sh OUT_DIR rtl | netlist NETLIST..."
out=$1
mode=$2
shift 2
mkdir -p "$out" || die "cannot make $out"

# Copy the SRAM model without its specify block, which Icarus cannot parse
[ -f "$KIT_VERILOG/fakeram_256x64.v" ] || die "missing $KIT_VERILOG/fakeram_256x64.v"
awk '/^ *specify/ {skip = 1} !skip {print} /^ *endspecify/ {skip = 0}' \
  "$KIT_VERILOG/fakeram_256x64.v" > "$out/fakeram_256x64.v"
grep -q specify "$out/fakeram_256x64.v" && die "specify block left in the SRAM copy"
models=("$out/fakeram_256x64.v" "$DPD_ROOT/rtl/models/fakeram7_64x256.sv")

# Copy the kit's cells with the timing checks taken out. Their delayed_ nets
# are driven only by the specify block, so each is tied to its pin instead.
cells() {
  local source
  for source in "$KIT_VERILOG"/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_*.v; do
    [ -f "$source" ] || die "missing kit cell Verilog $source"
    sed -e '/^\s*specify/,/^\s*endspecify/d' "$source" | perl -pe '
      if (/^\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;/) {
        for my $net (grep { !/__bar$/ } split /\s*,\s*/, $1) {
          (my $pin = $net) =~ s/^delayed_//;
          $_ .= "\tassign $net = $pin;\n";
        }
      }'
  done | awk '/^primitive / {skip = seen[$2]++} !skip {print} /^endprimitive/ {skip = 0}'
}

case $mode in
  rtl)
    say "RTL from designs/dpd_top.json"
    mapfile -t sources < <(python3 -c "import json; print('\n'.join(json.load(open('$DPD_ROOT/designs/dpd_top.json'))['files']))") \
      || die "cannot read designs/dpd_top.json"
    sources=("${sources[@]/#/$DPD_ROOT/}")

    # Take the clock gate from the kit under the name the RTL uses
    cells | sed -n '/^primitive\|^module ICGx1_ASAP7_75t_R /,/^endprimitive\|^endmodule/p' \
      | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' > "$out/cells.v"
    grep -q "module ICGx1_ASAP7_75t_L" "$out/cells.v" || die "no ICGx1 in the kit Verilog"
    ;;
  netlist)
    [ $# -ge 1 ] || die "no netlist given"
    sources=()
    for netlist in "$@"; do
      [ -f "$netlist" ] || die "missing netlist $netlist"
      say "netlist $netlist"
      grep -v -E '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* ' "$netlist" > "$out/$(basename "$netlist" .v)_$(echo "$netlist" | md5sum | cut -c1-6).v"
      sources+=("$out/$(basename "$netlist" .v)_$(echo "$netlist" | md5sum | cut -c1-6).v")
    done

    # Map every threshold voltage onto the kit's RVT models
    cells > "$out/cells_rvt.v"
    cp "$out/cells_rvt.v" "$out/cells.v"
    for suffix in L SL; do
      sed -n '/^module /,/^endmodule/p' "$out/cells_rvt.v" | sed "s/\(module [A-Za-z0-9_]*_ASAP7_75t_\)R\b/\1$suffix/" >> "$out/cells.v"
    done
    ;;
  *) die "mode must be rtl or netlist" ;;
esac

# Build and run
say "iverilog build"
timeout "$TIMEOUT" iverilog -g2012 -gno-specify -o "$out/sim.vvp" -s own_fourstate_tb \
  "$out/cells.v" "${models[@]}" "${sources[@]}" "$DPD_ROOT/tests/own/own_fourstate_tb.sv" \
  > "$out/build.log" 2>&1
status=$?
[ $status -eq 124 ] && die "iverilog timed out after $TIMEOUT s"
[ $status -eq 0 ] || { tail -5 "$out/build.log"; die "iverilog build failed (see $out/build.log)"; }

say "simulating both resets for their minimum lengths"
timeout "$TIMEOUT" vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
status=$?
grep "^fourstate:" "$out/sim.log" | head -40 | sed 's/^fourstate: /own-fourstate: /'
[ $status -eq 124 ] && die "simulation timed out after $TIMEOUT s"
[ $status -eq 0 ] || die "vvp exited with $status (see $out/sim.log)"
grep -q "^fourstate: [0-9]* samples" "$out/sim.log" || die "no summary in $out/sim.log"
grep -q "^fourstate: PASS$" "$out/sim.log" || die "$mode outputs unknown after reset"
say "passed"
