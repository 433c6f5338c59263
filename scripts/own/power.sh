#!/usr/bin/env bash
# Idle-to-full standard-cell power ratio
set -u -o pipefail

say() { echo "own-power: $*"; }
die() { echo "own-power: FAIL $*"; exit 1; }

DPD_ROOT=$(cd "$(dirname "$0")/../.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT=$FLOW_HOME/platforms/asap7
NLDM=$KIT/lib/NLDM
SEQ_VERILOG=$KIT/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TIMEOUT=${OWN_TIMEOUT:-3600}
LIMIT_PCT=15

[ $# -eq 3 ] || [ $# -eq 5 ] || die "usage: power.sh OUT_DIR TOP TILE [LOAD_SAIF IDLE_SAIF]"
out=$1
mkdir -p "$out" || die "cannot make $out"
out=$(cd "$out" && pwd)
[ -n "${OWN_TYPICAL_LIBS:-}" ] || die "OWN_TYPICAL_LIBS is not set"

# Netlists, written from a database where one is given
netlist() {
  local input=$1 level=$2
  [ -f "$input" ] || die "missing $input"
  case $input in
    *.odb)
      say "$level: writing the netlist of $input"
      case $input in
        *6_final.odb) ;;
        *) say "$level: $input is not routed, so the figures are for a netlist without its final repairs" ;;
      esac
      echo "read_db $input; write_verilog $out/${level}_raw.v" > "$out/$level.tcl"
      timeout "$TIMEOUT" openroad -no_init -no_splash -threads 4 -exit "$out/$level.tcl" > "$out/$level.log" 2>&1 \
        || die "openroad could not write the $level netlist (see $out/$level.log)"
      ;;
    *.v) cp "$input" "$out/${level}_raw.v" ;;
    *) die "$input is neither a database nor a netlist" ;;
  esac
  # Escaped names that hold the divider (the tile's flattened nets, such as
  # \g_pair[3].g_phase[0].u_phase/net7682) take '_' for it: sta's SAIF reader
  # ends a name at '/'. The count of distinct names must stay the same.
  grep -v -E '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* ' "$out/${level}_raw.v" | \
    perl -pe 's{(\\\S+)}{(my $name = $1) =~ tr{/}{_}; $name}ge' > "$out/$level.v" \
    || die "cannot write the $level netlist"
  before=$(grep -o -E '\\\S+' "$out/${level}_raw.v" | sort -u | wc -l)
  after=$(grep -o -E '\\\S+' "$out/$level.v" | sort -u | wc -l)
  [ "$before" -eq "$after" ] || die "renaming the $level netlist's names merged some ($before to $after)"
}
netlist "$2" top
netlist "$3" tile
grep -q -E '^\s*dpd_tile\s' "$out/top.v" || die "top netlist has no dpd_tile instance"

# Find the windows on the RTL, where the bench runs in seconds
simulate() {
  local bench models rtl window start end status
  bench=(tb/dpd_tb_if.sv tb/dpd_tb_pkg.sv tb/dpd_tb_host.sv tb/dpd_top_tb.sv tests/own/own_power_tb.sv)
  bench=("${bench[@]/#/$DPD_ROOT/}")
  models=("$DPD_ROOT/rtl/models/fakeram7_64x256.sv" "$KIT/verilog/fakeram_256x64.v")

  say "workload run on the RTL for the window times"
  mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('$DPD_ROOT/designs/dpd_top.json'))['files']))") \
    || die "cannot read designs/dpd_top.json"
  rtl=("${rtl[@]/#/$DPD_ROOT/}")
  sed -n '/^primitive altos_latch /,/^endprimitive/p' "$SEQ_VERILOG" > "$out/icg_cell.v"
  sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' "$SEQ_VERILOG" | \
    sed -e 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' -e 's/delayed_\(ENA\|SE\|CLK\)/\1/g' -e '/specify/,/endspecify/d' \
    >> "$out/icg_cell.v"
  timeout "$TIMEOUT" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --threads 1 -j 4 --top-module own_power_tb -Mdir "$out/rtl_obj" -o sim \
    "$out/icg_cell.v" "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$out/rtl_build.log" 2>&1 \
    || die "verilator build of the RTL bench failed (see $out/rtl_build.log)"
  timeout "$TIMEOUT" "$out/rtl_obj/sim" +test=workload +period_ns=0.889 > "$out/rtl.log" 2>&1 \
    || die "RTL workload run failed (see $out/rtl.log)"
  grep -q "^BENCH PASS" "$out/rtl.log" || die "RTL workload run did not pass (see $out/rtl.log)"
  for name in load_start load_end idle_start idle_end; do
    value=$(grep "^FIGURE ${name}_ns " "$out/rtl.log" | tail -1 | awk '{print $3}')
    [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]] || die "no FIGURE ${name}_ns in the workload run"
    printf -v "$name" '%s' "$value"
  done
  say "load window $load_start to $load_end ns, idle window $idle_start to $idle_end ns"

  # Model every cell from its Liberty function
  cat "$out/top.v" "$out/tile.v" | grep -o -E '^\s*[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL)\s' | tr -d ' \t' | sort -u \
    > "$out/cells.txt"
  python3 "$DPD_ROOT/scripts/own/liberty_cells.py" --out "$out/cells.v" --cells "$out/cells.txt" \
    "$NLDM"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_2*.lib.gz \
    "$NLDM"/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_TT_nldm_220123.lib | tail -1 || die "no cell models"
  # Only the netlists' own nets go into the SAIF: each is a cell's output, and
  # the cells' inner signals would multiply the trace code about fivefold.
  { echo "/*verilator tracing_off*/"; cat "$out/cells.v"; } > "$out/cells_untraced.v"

  say "verilator build of the netlist bench"
  timeout "$TIMEOUT" verilator --binary --timing --timescale 1ns/1ps --trace-saif -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --threads 1 -j "${OWN_JOBS:-4}" --top-module own_power_tb -Mdir "$out/obj" -o sim \
    "$out/cells_untraced.v" "${models[@]}" "$out/tile.v" "$out/top.v" "${bench[@]}" > "$out/build.log" 2>&1 \
    || die "verilator build of the netlist bench failed (see $out/build.log)"

  # Run once for each window
  for window in load idle; do
    start=${window}_start
    end=${window}_end
    say "$window window on the netlist"
    timeout "$TIMEOUT" "$out/obj/sim" +test=workload +period_ns=0.889 +window_start_ns=${!start} \
      +window_end_ns=${!end} +dump=$out/$window.saif > "$out/$window.log" 2>&1
    status=$?
    [ $status -eq 124 ] && die "$window run timed out after $TIMEOUT s"
    [ $status -eq 0 ] || die "$window run exited with $status (see $out/$window.log)"
    grep -q -e "BENCH FAIL" -e "%Error" "$out/$window.log" && die "bench error in the $window run (see $out/$window.log)"
    grep -q "^power: window done" "$out/$window.log" || die "$window run stopped early (see $out/$window.log)"

    # Verilator's SAIF counts T0 from time 0 and T1 from the dump's start
    # (run p6's idle window: rst_n, high throughout, read T1 = 801 of 5,021
    # ns; clk read 400.5). So T1 is the window's own, and T0 is the window's
    # plus the time before it, which is taken off here.
    python3 - "$out/$window.saif" "${!start}" "${!end}" <<'PY' || die "cannot rewrite $window.saif"
import re, sys
path, start, end = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
text = open(path).read()
match = re.search(r"\(DURATION (\d+)\)", text)
if not match or "(TIMESCALE 1ps)" not in text:
    sys.exit("own-power: FAIL no DURATION or a timescale other than 1ps")
window = round((end - start) * 1000)
before = int(match.group(1)) - window
if before < 0:
    sys.exit("own-power: FAIL the SAIF is shorter than its window")
text = text.replace(match.group(0), f"(DURATION {window})", 1)
def shift(m):
    t0, t1 = int(m.group(1)) - before, int(m.group(2))
    if t0 < 0 or abs(t0 + t1 - window) > 1000:
        sys.exit(f"own-power: FAIL T0 {m.group(1)} and T1 {m.group(2)} do not fit a window of {window} ps after {before} ps")
    return f"(T0 {t0}) (T1 {t1})"
text = re.sub(r"\(T0 (\d+)\) \(T1 (\d+)\)", shift, text)
open(path, "w").write(text)
PY
  done
}

# Verilator writes each package of the bench as an instance of its own beside
# the bench, and sta reads one top instance only (error 169 at the second).
# Keep the bench's; the packages hold no net of the design.
keep_bench_instance() {
  python3 - "$1" <<'PY' || die "cannot keep the bench instance of $1"
import re, sys
path = sys.argv[1]
text = open(path).read()
kept, depth, index, block_start, block_name, found = [], 0, 0, None, None, False
for match in re.finditer(r"\(INSTANCE\s+(\S+)|[()]", text):
    token = match.group(0)
    if token.startswith("(INSTANCE"):
        if depth == 1:
            block_start, block_name = match.start(), match.group(1)
        depth += 1
    elif token == "(":
        depth += 1
    else:
        depth -= 1
        if depth == 1 and block_start is not None:
            if block_name == "own_power_tb":
                found = True
            else:
                kept.append(text[index:block_start])
                index = match.end()
            block_start = None
kept.append(text[index:])
if depth != 0 or not found:
    sys.exit("own-power: FAIL the SAIF's brackets do not close, or it has no own_power_tb instance")
# A net or instance name that holds the divider, as the tile's flattened
# ones did before the netlists took '_' for it, takes '_' here too (sta's
# lexer ends a name at '/', error 169).
text = re.sub(r"(?m)^(\s*\((?:INSTANCE\s+)?)([^\s()]+)(\s+\(T0 |\s*$)",
              lambda m: m.group(1) + m.group(2).replace("/", "_") + m.group(3), "".join(kept))
open(path, "w").write(text)
PY
}

# Judge two given SAIF files, or simulate both windows
if [ $# -eq 5 ]; then
  for window in load idle; do
    saif=$4
    [ $window = idle ] && saif=$5
    [ -f "$saif" ] || die "missing $saif"
    cp "$saif" "$out/$window.saif"
    say "$window window from $saif"
  done
else
  simulate
fi
for window in load idle; do
  keep_bench_instance "$out/$window.saif"
  # sta reads a pin's activity, never a net's: each cell pin takes its net's
  python3 "$DPD_ROOT/scripts/own/saif_pins.py" "$out/$window.saif" "$out/${window}_pins.saif" \
    own_power_tb/bench/dut "$out/top.v" dpd_top "$out/tile.v" dpd_tile | tee "$out/${window}_pins.log"
  grep -q "^saif_pins: [0-9]* of [0-9]* cell pins" "$out/${window}_pins.log" \
    || die "cannot move the $window window's activity onto the pins (see $out/${window}_pins.log)"
done

# Power of each window at the typical corner
for window in load idle; do
  OWN_LIBS="$OWN_TYPICAL_LIBS" OWN_TOP_NETLIST=$out/top.v OWN_TILE_NETLIST=$out/tile.v \
  OWN_SDC=$DPD_ROOT/constraints/dpd_top.func.sdc OWN_SAIF=$out/${window}_pins.saif OWN_WINDOW=$window \
    timeout "$TIMEOUT" sta -no_init -no_splash -threads 4 -exit "$DPD_ROOT/scripts/own/power.tcl" \
    > "$out/${window}_power.log" 2>&1 || die "sta power of the $window window failed (see $out/${window}_power.log)"
  grep "^own-power:" "$out/${window}_power.log"
  annotated=$(awk '$1 == "saif" {print $2}' "$out/${window}_power.log")
  unannotated=$(awk '$1 == "unannotated" {print $2}' "$out/${window}_power.log")
  [ -n "$annotated" ] && [ -n "$unannotated" ] || die "no activity annotation report for the $window window"
  say "$window: $annotated pins annotated from the SAIF, $unannotated left to propagation"
  grep -q "^own-power: FAIL" "$out/${window}_power.log" && die "$window power"
  value=$(grep "^POWER " "$out/${window}_power.log" | awk '{print $2}')
  [[ $value =~ ^[0-9.eE+-]+$ ]] || die "no power figure for the $window window"
  printf -v "${window}_power" '%s' "$value"
done

# Compare
ratio=$(python3 -c "print(f'{100 * $idle_power / $load_power:.2f}')") || die "cannot form the ratio"
say "idle to full standard-cell power $ratio% (limit $LIMIT_PCT%)"
python3 -c "import sys; sys.exit(0 if $ratio <= $LIMIT_PCT else 1)" || die "idle power is $ratio% of full load"
say "passed"
