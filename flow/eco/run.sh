#!/usr/bin/env bash
# Functional ECO of release 1.1 on the routed top
set -u -o pipefail

say() { echo "eco: $*"; }
die() { echo "eco: FAIL $*"; exit 1; }

ECO_HOME=$(cd "$(dirname "$0")" && pwd)
DPD_ROOT=$(cd "$ECO_HOME/../.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
BUILD=${ECO_BUILD:-$DPD_ROOT/build}
START=${ECO_START:-$BUILD/dpd_top/results/asap7/dpd_top/base}
START_DB=${ECO_START_DB:-$START/6_final.odb}
START_SDC=${ECO_START_SDC:-$START/6_final.sdc}
SDC=${ECO_SDC:-$START_SDC}
OLD_NETLIST=${ECO_OLD_NETLIST:-$START/1_2_yosys.v}
NEW_NETLIST=${ECO_NEW_NETLIST:?set ECO_NEW_NETLIST to the netlist of the changed RTL}
STUB=${ECO_STUB:-$BUILD/dpd_top/dpd_tile_stub.v}
TILE_DB=${ECO_TILE_DB:-$BUILD/dpd_tile/results/asap7/dpd_tile/base/6_final.odb}
OUT=${ECO_OUT:?set ECO_OUT to the build folder}
THREADS=${ECO_THREADS:-4}
TIMEOUT=${ECO_TIMEOUT:-10800}
PLATFORM_DIR=$FLOW_HOME/platforms/asap7
RULES=$PLATFORM_DIR/rcx_patterns.rules

for file in "$START_DB" "$START_SDC" "$SDC" "$OLD_NETLIST" "$NEW_NETLIST" "$STUB"; do
  [ -f "$file" ] || die "missing $file"
done
mkdir -p "$OUT/logs" "$OUT/records" || die "cannot make $OUT"
say "start $START_DB, $THREADS threads, work in $OUT"
stage_start=$(date +%s)

step() { say "$(date -u +%H:%M:%S) $*"; }

# Run an OpenROAD session, keep its log, print its progress lines.
openroad_session() {
  local name=$1 script=$2
  timeout "$TIMEOUT" openroad -no_init -no_splash -threads "$THREADS" -exit "$script" > "$OUT/logs/$name.log" 2>&1
  local status=$?
  grep -E '^(eco|eco_report|handoff):' "$OUT/logs/$name.log" | sed 's/^/  /'
  [ $status -eq 124 ] && die "$name timed out (see $OUT/logs/$name.log)"
  if [ $status -ne 0 ]; then
    tail -5 "$OUT/logs/$name.log" | sed 's/^/  /'
    die "$name exited with $status (see $OUT/logs/$name.log)"
  fi
}

# libraries and cells as the top's flow takes them
orfs_variable() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$DPD_ROOT/flow/dpd_top/setup.mk" \
    WORK_HOME="$OUT/orfs" DPD_ROOT="$DPD_ROOT" TOP_VIEWS="$BUILD/dpd_top/views" "print-$1" 2>/dev/null \
    | sed -n "s/^$1: //p"
}
SLOW_LIBS=$(orfs_variable SLOW_LIB_FILES)
FAST_LIBS=$(orfs_variable FAST_LIB_FILES)
FILL_CELLS=$(orfs_variable FILL_CELLS)
DONT_USE=$(sed -n 's/^DONT_USE_BASE = //p' "$DPD_ROOT/flow/flow.mk")
for value in SLOW_LIBS FAST_LIBS FILL_CELLS DONT_USE; do
  [ -n "${!value}" ] || die "no $value from the flow"
done
for lib in $SLOW_LIBS $FAST_LIBS; do
  [ -f "$lib" ] || die "missing Liberty $lib"
done

# patch and its proof
step "function comparison"
"$ECO_HOME/changed.sh" "$OLD_NETLIST" "$NEW_NETLIST" "$STUB" "$OUT/changed" || die "changed"
step "cone comparison"
python3 "$ECO_HOME/cone_diff.py" "$OLD_NETLIST" "$NEW_NETLIST" --stub "$STUB" --changed "$OUT/changed/changed.txt" \
  --out "$OUT/patch.json" --tcl "$OUT/patch.tcl" || die "cone_diff"
python3 "$ECO_HOME/patch_netlist.py" "$OUT/patch.json" --stub "$STUB" --out "$OUT/patched.v" || die "patch_netlist"
"$ECO_HOME/equiv.sh" "$NEW_NETLIST" "$OUT/patched.v" "$STUB" "$OUT/equiv_patch" || die "patched netlist"

# Parasitics of a database in a session of its own: extraction drops the
# router's patch shapes from the wires in memory, so no session that
# writes a database extracts.
extract() {
  local db=$1 stem=$2
  HANDOFF_DB=$db HANDOFF_RULES=$RULES HANDOFF_STEM=$OUT/$stem HANDOFF_CORNERS=all \
    openroad_session "extract_$stem" "$DPD_ROOT/flow/handoff/spef.tcl"
}

corner_report() {
  local db=$1 spef=$2 name=$3
  ECO_DB=$db ECO_SDC=$SDC ECO_LIBS="$SLOW_LIBS" ECO_SPEF=$spef ECO_PLATFORM_DIR=$PLATFORM_DIR \
    ECO_TABLE=$OUT/records/${name}_slow.tsv openroad_session "report_${name}_slow" "$ECO_HOME/report.tcl"
  ECO_DB=$db ECO_SDC=$SDC ECO_LIBS="$FAST_LIBS" ECO_SPEF=$spef ECO_PLATFORM_DIR=$PLATFORM_DIR \
    ECO_TABLE=$OUT/records/${name}_fast.tsv openroad_session "report_${name}_fast" "$ECO_HOME/report.tcl"
}

step "start timing"
extract "$START_DB" start
corner_report "$START_DB" "$OUT/start_all.spef" before

step "patch, placement and route"
ECO_DB_IN=$START_DB ECO_PATCH=$OUT/patch.tcl ECO_DB_OUT=$OUT/eco_apply.odb ECO_FILL_CELLS="$FILL_CELLS" \
  ECO_REPORT=$OUT/records openroad_session apply "$ECO_HOME/apply.tcl"

step "repair"
extract "$OUT/eco_apply.odb" apply
ECO_DB_IN=$OUT/eco_apply.odb ECO_DB_OUT=$OUT/eco_repair.odb ECO_SDC=$SDC ECO_SLOW_LIBS="$SLOW_LIBS" \
  ECO_FAST_LIBS="$FAST_LIBS" ECO_SPEF=$OUT/apply_all.spef ECO_START_CELLS=$OUT/records/start_cells.tsv \
  ECO_PLATFORM_DIR=$PLATFORM_DIR ECO_FILL_CELLS="$FILL_CELLS" ECO_DONT_USE="$DONT_USE" ECO_REPORT=$OUT/records \
  ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=10 openroad_session repair "$ECO_HOME/repair.tcl"
ECO_DB_IN=$OUT/eco_repair.odb ECO_DB_OUT=$OUT/eco.odb ECO_NETS=$OUT/records/repair_nets.txt \
  ECO_START_CELLS=$OUT/records/start_cells.tsv ECO_REPORT=$OUT/records openroad_session route "$ECO_HOME/route.tcl"
cp "$START_SDC" "$OUT/eco.sdc" || die "cannot copy the SDC"

step "result timing"
extract "$OUT/eco.odb" eco
corner_report "$OUT/eco.odb" "$OUT/eco_all.spef" after

# netlist of the result, and its proof against the new netlist
step "netlist"
cat > "$OUT/netlist.tcl" <<EOF
source $ECO_HOME/common.tcl
read_db $OUT/eco.odb
write_verilog $OUT/eco.v
eco_write_snapshot [eco_snapshot [ord::get_db_block]] $OUT/records/final_cells.tsv
EOF
openroad_session netlist "$OUT/netlist.tcl"
python3 "$ECO_HOME/functional_netlist.py" "$OUT/eco.v" --stub "$STUB" --patch "$OUT/patch.json" \
  --constant-port 'scan_out[8]=0' --constant-port 'scan_out[9]=0' --out "$OUT/eco_functional.v" \
  || die "functional netlist"
"$ECO_HOME/equiv.sh" "$NEW_NETLIST" "$OUT/eco_functional.v" "$STUB" "$OUT/equiv_layout" || die "layout netlist"

step "report"
python3 "$ECO_HOME/summary.py" --patch "$OUT/patch.json" --records "$OUT/records" \
  --before "$OUT/records/before_slow.tsv" "$OUT/records/before_fast.tsv" \
  --after "$OUT/records/after_slow.tsv" "$OUT/records/after_fast.tsv" \
  --report "$OUT/eco_report.md" --toml "$OUT/eco_frozen_except.toml"
judged=$?

# scan shift over the new chains
if [ "${ECO_SCAN:-1}" = 1 ]; then
  step "scan shift"
  [ -f "$TILE_DB" ] || die "missing $TILE_DB"
  "$DPD_ROOT/scripts/own/scan.sh" top "$OUT/eco.odb" "$TILE_DB" "$OUT/scan" || die "scan shift"
fi

say "$(( ($(date +%s) - stage_start) / 60 )) minutes"
[ $judged -eq 0 ] || die "timing of the result (see $OUT/eco_report.md)"
say "passed"
