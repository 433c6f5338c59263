#!/usr/bin/env bash
# Spare cells on a routed level
set -u -o pipefail

say() { echo "eco: $*"; }
die() { echo "eco: FAIL $*"; exit 1; }

SPARE_HOME=$(cd "$(dirname "$0")" && pwd)
DPD_ROOT=$(cd "$SPARE_HOME/../.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
export PYTHONDONTWRITEBYTECODE=1
LEVEL=${SPARE_LEVEL:?set SPARE_LEVEL to tile or top}
START_DB=${SPARE_START_DB:?set SPARE_START_DB to the routed database}
START_SDC=${SPARE_START_SDC:-${START_DB%.odb}.sdc}
MODE_SDC=${SPARE_MODE_SDC:?set SPARE_MODE_SDC to the functional mode constraints}
OUT=${SPARE_OUT:?set SPARE_OUT to the build folder}
THREADS=${SPARE_THREADS:-4}
# The clean-up route keeps its hands off these nets: every net that the stage
# did not route (untouched), or only the clock nets among them (clock).
KEEP=${SPARE_KEEP:-untouched}
TIMEOUT=${SPARE_TIMEOUT:-7200}
# Sign-off's clock-pin slew limit on this kit, at the typical corner (ps)
CLOCK_SLEW_LIMIT=60
# The layers where a standard cell of the kit has metal of its own
CELL_LAYERS="M1 V1 M2"
CONFIG=$DPD_ROOT/flow/dpd_$LEVEL/setup.mk
PLATFORM_DIR=$FLOW_HOME/platforms/asap7
RULES=$PLATFORM_DIR/rcx_patterns.rules
case $LEVEL in
  tile) LAYERS="M2 M4 M6" ;;
  top) LAYERS="M2 M4 M7"
    START_VIEWS=${SPARE_START_VIEWS:?set SPARE_START_VIEWS to the tile views of the start}
    VIEWS=${SPARE_VIEWS:?set SPARE_VIEWS to the tile views of the result} ;;
  *) die "unknown level $LEVEL" ;;
esac

for file in "$START_DB" "$START_SDC" "$MODE_SDC" "$RULES"; do
  [ -f "$file" ] || die "missing $file"
done
mkdir -p "$OUT/logs" "$OUT/records" || die "cannot make $OUT"
say "spares on $LEVEL from $START_DB, $THREADS threads, work in $OUT"
stage_start=$(date +%s)

step() { say "$(date -u +%H:%M:%S) $*"; }

# Run an OpenROAD session, keep its log, print its progress lines.
openroad_session() {
  local name=$1
  shift
  timeout "$TIMEOUT" openroad -no_init -no_splash -threads "$THREADS" -exit "$@" > "$OUT/logs/$name.log" 2>&1
  local status=$?
  grep -E '^eco:' "$OUT/logs/$name.log" | sed 's/^/  /'
  [ $status -eq 124 ] && die "$name timed out (see $OUT/logs/$name.log)"
  if [ $status -ne 0 ] || grep -q '^eco: FAIL' "$OUT/logs/$name.log"; then
    tail -5 "$OUT/logs/$name.log" | sed 's/^/  /'
    die "$name exited with $status (see $OUT/logs/$name.log)"
  fi
}

# Libraries, LEFs and fill as the level's flow takes them
orfs_variable() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$CONFIG" WORK_HOME="$OUT/orfs" \
    DPD_ROOT="$DPD_ROOT" TOP_VIEWS="$1" "print-$2" 2>/dev/null | sed -n "s/^$2: //p"
}
views=${START_VIEWS:-none}
START_SLOW=$(orfs_variable "$views" SLOW_LIB_FILES)
START_FAST=$(orfs_variable "$views" FAST_LIB_FILES)
views=${VIEWS:-none}
SLOW_LIBS=$(orfs_variable "$views" SLOW_LIB_FILES)
FAST_LIBS=$(orfs_variable "$views" FAST_LIB_FILES)
FILL_CELLS=$(orfs_variable "$views" FILL_CELLS)
# The typical corner, for the clock-pin slew: the kit's typical cells, and at
# the top the SRAMs and the tile's typical view.
typical_libs() {
  local views=$1 libs
  libs=$(orfs_variable "$views" TC_NLDM_LIB_FILES)
  [ -n "$libs" ] || return 0
  if [ "$LEVEL" = top ]; then
    echo "$libs $(orfs_variable "$views" ADDITIONAL_LIBS) $views/dpd_tile_typical.lib"
  else
    echo "$libs"
  fi
}
START_TYPICAL=$(typical_libs "${START_VIEWS:-none}")
TYPICAL_LIBS=$(typical_libs "${VIEWS:-none}")
for value in START_SLOW START_FAST START_TYPICAL SLOW_LIBS FAST_LIBS TYPICAL_LIBS FILL_CELLS; do
  [ -n "${!value}" ] || die "no $value from the flow"
done
for file in $START_SLOW $START_FAST $START_TYPICAL $SLOW_LIBS $FAST_LIBS $TYPICAL_LIBS; do
  [ -f "$file" ] || die "missing $file"
done

# Extract in a session of its own, then time one corner a session.
judge() {
  local db=$1 name=$2 slow=$3 fast=$4 typical=$5
  SPARE_DB=$db SPARE_RULES=$RULES SPARE_SPEF=$OUT/$name.spef SPARE_PLATFORM_DIR=$PLATFORM_DIR \
    openroad_session "extract_$name" "$SPARE_HOME/extract.tcl"
  SPARE_DB=$db SPARE_SDC=$MODE_SDC SPARE_LIBS="$slow" SPARE_SPEF=$OUT/$name.spef SPARE_CORNER=SS \
    SPARE_TABLE=$OUT/records/${name}_SS.tsv openroad_session "judge_${name}_SS" "$SPARE_HOME/judge.tcl"
  SPARE_DB=$db SPARE_SDC=$MODE_SDC SPARE_LIBS="$fast" SPARE_SPEF=$OUT/$name.spef SPARE_CORNER=FF \
    SPARE_TABLE=$OUT/records/${name}_FF.tsv openroad_session "judge_${name}_FF" "$SPARE_HOME/judge.tcl"
  SPARE_DB=$db SPARE_SDC=$MODE_SDC SPARE_LIBS="$typical" SPARE_SPEF=$OUT/$name.spef SPARE_CORNER=TT \
    SPARE_TABLE=$OUT/records/${name}_TT.tsv openroad_session "judge_${name}_TT" "$SPARE_HOME/judge.tcl"
}

step "start timing"
judge "$START_DB" start "$START_SLOW" "$START_FAST" "$START_TYPICAL"

step "placement"
SPARE_DB_IN=$START_DB SPARE_CELL_LAYERS="$CELL_LAYERS" SPARE_FILL_CELLS="$FILL_CELLS" \
  SPARE_CLOCK_SHAPES=$OUT/records/clock_shapes.tsv SPARE_FILL_UNDER_CLOCK=$OUT/records/fill_under_clock.txt \
  openroad_session clock_shapes -python "$SPARE_HOME/clock_shapes.py"
SPARE_LEVEL=$LEVEL SPARE_DB_IN=$START_DB SPARE_DB_OUT=$OUT/placed.odb SPARE_LAYERS="$LAYERS" \
  SPARE_FILL_CELLS="$FILL_CELLS" SPARE_RECORDS=$OUT/records SPARE_FILL_UNDER_CLOCK=$OUT/records/fill_under_clock.txt \
  openroad_session place "$SPARE_HOME/place.tcl"

step "route"
route_start=$(date +%s)
rm -f "$OUT/records/released.txt"
rounds=${SPARE_ROUNDS:-4}
for round in $(seq 1 "$rounds"); do
  say "route round $round"
  timeout "$TIMEOUT" env SPARE_DB_IN="$OUT/placed.odb" SPARE_DB_OUT="$OUT/routed.odb" \
    SPARE_NETS="$OUT/records/route_nets.txt" SPARE_LAYERS="$LAYERS" SPARE_THREADS="$THREADS" \
    SPARE_DRC="$OUT/records/route_drc.rpt" SPARE_RELEASED="$OUT/records/released.txt" \
    SPARE_OVER="$OUT/records/over_spares.txt" \
    SPARE_LAST_ROUND=$([ "$round" = "$rounds" ] && echo 1 || echo 0) \
    openroad -no_init -no_splash -threads "$THREADS" -exit -python "$SPARE_HOME/route.py" \
    > "$OUT/logs/route_$round.log" 2>&1
  status=$?
  grep -E '^eco:' "$OUT/logs/route_$round.log" | sed 's/^/  /'
  [ $status -eq 0 ] && break
  [ $status -eq 3 ] && [ "$round" != "$rounds" ] && continue
  tail -5 "$OUT/logs/route_$round.log" | sed 's/^/  /'
  die "route round $round exited with $status (see $OUT/logs/route_$round.log)"
done
touch "$OUT/records/released.txt"
echo "route_rounds	$round" > "$OUT/records/route_rounds.tsv"

# Repair the rules that the held route does not keep, with every net regular
# and the nets to keep out of the router's reach. A try that stops on a pin
# without access point is run again with that pin's net routed afresh.
rm -f "$OUT/records/no_access.txt" "$OUT/records/let_go.txt"
clean_in=$OUT/routed.odb
last=0
for try in 1 2 3 4 5; do
  say "clean-up route, try $try"
  timeout "$TIMEOUT" env SPARE_DB_IN="$clean_in" SPARE_DB_OUT="$OUT/spare.odb" SPARE_LAYERS="$LAYERS" \
    SPARE_DRC="$OUT/records/clean_drc.rpt" SPARE_NO_ACCESS="$OUT/records/no_access.txt" \
    SPARE_ROUTED="$OUT/records/route_nets.txt $OUT/records/over_spares.txt $OUT/records/released.txt" \
    SPARE_KEEP="$KEEP" SPARE_LET_GO="$OUT/records/let_go.txt" SPARE_LAST_TRY=$last \
    openroad -no_init -no_splash -threads "$THREADS" -exit "$SPARE_HOME/clean.tcl" > "$OUT/logs/clean_$try.log" 2>&1
  status=$?
  grep -E '^eco:' "$OUT/logs/clean_$try.log" | sed 's/^/  /'
  [ $status -eq 0 ] && break
  if [ $status -eq 3 ] && [ $last = 0 ] && [ "$try" != 5 ]; then
    # violations left with kept nets in them: the last try starts from this one
    mv "$OUT/spare.odb" "$OUT/clean_first.odb" || die "cannot keep the first try's result"
    clean_in=$OUT/clean_first.odb
    last=1
    continue
  fi
  pin=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$OUT/logs/clean_$try.log" | head -1)
  if [ -z "$pin" ] || [ "$try" = 5 ]; then
    tail -5 "$OUT/logs/clean_$try.log" | sed 's/^/  /'
    die "clean-up route try $try exited with $status (see $OUT/logs/clean_$try.log)"
  fi
  echo "$pin" >> "$OUT/records/no_access.txt"
done
touch "$OUT/records/let_go.txt"
touch "$OUT/records/no_access.txt"
echo "route_seconds	$(( $(date +%s) - route_start ))" > "$OUT/records/route_time.tsv"
cp "$START_SDC" "$OUT/spare.sdc" || die "cannot copy the SDC"

step "wires against the start"
SPARE_START_DB=$START_DB SPARE_DB=$OUT/spare.odb SPARE_RECORDS=$OUT/records \
  openroad_session compare -python "$SPARE_HOME/compare.py"

step "result timing"
judge "$OUT/spare.odb" result "$SLOW_LIBS" "$FAST_LIBS" "$TYPICAL_LIBS"

step "report"
echo "stage_seconds	$(( $(date +%s) - stage_start ))" > "$OUT/records/stage_time.tsv"
python3 "$SPARE_HOME/summary.py" --level "$LEVEL" --records "$OUT/records" --report "$OUT/spare_report.md" \
  --toml "$OUT/spare_frozen_except.toml" --clock-slew-limit "$CLOCK_SLEW_LIMIT" || die "timing or counts of the result (see $OUT/spare_report.md)"
say "$(( ($(date +%s) - stage_start) / 60 )) minutes"
say "passed"
