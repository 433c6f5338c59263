#!/usr/bin/env bash
# Side-by-side runs of the release 1.1 survivors
set -u -o pipefail

say() { echo "survivors: $*"; }
die() { echo "survivors: FAIL $*"; exit 1; }

DPD_ROOT=$(cd "$(dirname "$0")/../.." && pwd)
HERE=$DPD_ROOT/tests/survivors
TABLE=${SURVIVORS_TABLE:-$HERE/mutations.toml}
JOBS=${SURVIVORS_JOBS:-4}
TIMEOUT=${SURVIVORS_TIMEOUT:-150}

[ $# -eq 2 ] || die "usage: run.sh BUILD_DIR ICG_CELL"
mkdir -p "$1" || die "cannot make $1"
build=$(cd "$1" && pwd)
icg=$2
start=$(date +%s)

for tool in verilator python3 patch timeout; do
  command -v $tool > /dev/null || die "$tool not found"
done
[ -f "$icg" ] || die "missing clock gate model $icg"
[ -f "$TABLE" ] || die "missing mutation table $TABLE"

# Make release 1.1's RTL from rtl and every ECO patch that changes it
say "release 1.1 RTL in $build/src"
rm -rf "$build/src" "$build/mutated" "$build/runs"
mkdir -p "$build/src" "$build/runs"
cp -r "$DPD_ROOT/rtl" "$build/src/" || die "cannot copy rtl"
patches=0
for patch in "$DPD_ROOT"/eco/*.patch; do
  grep -q '^+++ b/rtl/' "$patch" || continue
  say "applying $(basename "$patch")"
  patch -s -p1 -d "$build/src" < "$patch" || die "$(basename "$patch") does not apply"
  patches=$((patches + 1))
done
[ $patches -gt 0 ] || die "no ECO patch changes rtl"
rtl=$build/src/rtl

# Derive the mutated modules from it
python3 "$HERE/mutate.py" --table "$TABLE" --source "$build/src" --out "$build/mutated" || die "mutation failed"

# Build both harnesses
compile() {
  local name=$1
  shift
  say "building $name"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --no-sched-zero-delay \
    --threads 1 -j "$JOBS" --top-module "$name" -Mdir "$build/obj_$name" -o "$name" "$@" \
    > "$build/$name.build.log" 2>&1 || { tail -5 "$build/$name.build.log"; die "$name does not build"; }
}

compile regs_harness "$rtl/dpd_pkg.sv" "$rtl/dpd_sync.sv" "$rtl/dpd_regs.sv" "$build/mutated/dpd_regs_mut.sv" \
  "$HERE/regs_harness.sv"
compile tile_harness "$icg" "$rtl/dpd_pkg.sv" "$rtl/dpd_clock_gate.sv" "$rtl/dpd_tile_bus.sv" \
  "$rtl/dpd_tile_align.sv" "$rtl/dpd_tile_kernel.sv" "$rtl/dpd_tile_pair.sv" "$rtl/dpd_tile_phase.sv" \
  "$rtl/dpd_tile.sv" "$build/mutated/dpd_tile_mut.sv" "$HERE/tile_harness.sv"

# List the runs: legal resets on eight seeds, short register resets on two, tile 3 on four seeds and the
# other tiles on one
runs=()
for seed in 1 2 3 4 5 6 7 8; do
  runs+=("regs_legal_$seed regs_harness +seed=$seed +us=20000")
done
for seed in 1 2; do
  runs+=("regs_short_$seed regs_harness +seed=$seed +us=10000 +short_resets")
done
for seed in 1 2 3 4; do
  runs+=("tile_3_$seed tile_harness +index=3 +seed=$seed +cycles=2000000")
done
for index in 0 1 2 4 5 6 7; do
  runs+=("tile_${index}_1 tile_harness +index=$index +seed=1 +cycles=200000")
done

# Run them, up to JOBS at once
run_one() {
  local name=$1 program=$2
  shift 2
  timeout "$TIMEOUT" "$build/obj_$program/$program" "$@" > "$build/runs/$name.log" 2>&1
  echo $? > "$build/runs/$name.rc"
  say "$name done, $(grep -h -e ' passed$' -e ' FAILED$' "$build/runs/$name.log" | sed 's/^survivors: //')"
}

say "${#runs[@]} runs"
for run in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
    wait -n
  done
  run_one $run &
done
wait

# Judge every run: exit code 0, its own verdict passed, no FAIL line
failed=0
for run in "${runs[@]}"; do
  name=${run%% *}
  log=$build/runs/$name.log
  rc=$(cat "$build/runs/$name.rc" 2>/dev/null || echo missing)
  if [ "$rc" != 0 ]; then
    say "FAIL $name exited with $rc$([ "$rc" = 124 ] && echo ', timed out')"
    failed=$((failed + 1))
  elif ! grep -q ' passed$' "$log" || grep -q '^FAIL' "$log"; then
    grep -h '^FAIL' "$log" | sed 's/^/survivors: /'
    grep -q '^FAIL' "$log" || say "FAIL $name gave no verdict"
    failed=$((failed + 1))
  fi
done

# Tabulate the figures of all runs
say "figures"
cat "$build"/runs/regs_*.log | grep '^result regs' | awk '
  {
    for (i = 3; i <= NF; i++) { split($i, field, "="); value[field[1]] = field[2] }
    key = $3 " " value["mutant"]
    if (!(key in seeds)) order[++count] = key
    seeds[key]++; us[key] += value["us"]; differs[key] += value["differs"]
  }
  END {
    printf "  %-6s %-8s %6s %12s %16s\n", "resets", "mutant", "seeds", "simulated", "differing edges"
    for (i = 1; i <= count; i++) {
      key = order[i]; split(key, part, " ")
      printf "  %-6s %-8s %6d %9.0f us %16d\n", part[1], part[2], seeds[key], us[key], differs[key]
    }
  }' | sed 's/^/survivors: /'
cat "$build"/runs/tile_*.log | grep '^result tile' | awk '
  {
    for (i = 3; i <= NF; i++) { split($i, field, "="); value[field[1]] = field[2] }
    key = value["index"]
    seeds[key]++; cycles[key] += value["cycles"]; role[key] = value["role"]
    count_differs[key] += value["count_differs"]; enable[key] += value["enable_differs"]; differs[key] += value["differs"]
  }
  END {
    printf "  %-4s %-8s %5s %9s %13s %14s %16s\n", "tile", "role", "seeds", "cycles", "count differs", "gate differs", "differing edges"
    for (key = 0; key < 8; key++)
      if (key in seeds)
        printf "  %-4d %-8s %5d %9d %13d %14d %16d\n", key, role[key], seeds[key], cycles[key], count_differs[key],
               enable[key], differs[key]
  }' | sed 's/^/survivors: /'
cat "$build"/runs/regs_*.log | grep '^inside regs' | awk '
  {
    for (i = 3; i <= NF; i++) { split($i, field, "="); sum[$3, field[1]] += field[2] }
  }
  END {
    printf "  legal resets: PORT_LAUNCH at %d edges, request_write differs inside the port at %d edges (92) and %d (106), request_toggle at %d (96)\n",
           sum["legal", "launch"], sum["legal", "write_92"], sum["legal", "write_106"], sum["legal", "toggle_96"]
    printf "  legal resets: %d accesses, %d refused at once in core reset\n", sum["legal", "accesses"], sum["legal", "refusals"]
    printf "  short register resets: PORT_LAUNCH at %d edges, request_toggle differs at %d (96)\n",
           sum["short", "launch"], sum["short", "toggle_96"]
  }' | sed 's/^/survivors: /'

say "$(( $(date +%s) - start )) s"
[ $failed -eq 0 ] || die "$failed of ${#runs[@]} runs failed"
say "passed"
